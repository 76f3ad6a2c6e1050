# ----------------------------------------------------------------------------
# layout.mk : layout stages and views
# ----------------------------------------------------------------------------

THREADS      ?= 8
BUILD        ?= build
PYTHON       ?= python3
OPENROAD     ?= openroad
# Steps that one place-and-route tool adds to the common command set live
# with its make include, in the folder that this names.
LAYOUT_HOOKS ?= $(wildcard tools/layout_hooks)

LAYOUT_CORNERS := SS TT FF
LAYOUT_PNR      = $(if $(PNR),$(PNR),$(error PNR is not set, tools/tools.mk names the place-and-route tool))

# ---------------------------------------------------------------- stamps

# A stage runs when the content of its inputs changes, not their dates: the
# stamp holds their hashes and is rewritten only when these differ.
define layout_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out layout-force,$^); echo "threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: layout-force
layout-force:

# ---------------------------------------------------------------- one level

# $(1) level, $(2) netlist, $(3) constraints, $(4) inputs beyond these
define layout_level

$(1)_DIR      := $(BUILD)/$(1)
$(1)_SETTINGS := flow/settings/$(1).tcl
$(1)_ENV      := SETTINGS=$$($(1)_SETTINGS) BUILD_ROOT=$(BUILD) BUILD_DIR=$$($(1)_DIR) \
                 THREADS=$(THREADS) SDC_FILE=constraints/$(1)_func.sdc LAYOUT_HOOKS=$(LAYOUT_HOOKS)
$(1)_COMMON   := flow/load.tcl flow/layout_settings.py $$($(1)_SETTINGS) $(3) $(4) \
                 $$(if $(LAYOUT_HOOKS),$$(wildcard $(LAYOUT_HOOKS)/*.tcl))

$$($(1)_DIR)/floorplan_plan.stamp: flow/floorplan.py $$($(1)_COMMON) layout-force
	$$(layout_stamp)
$$($(1)_DIR)/floorplan_plan.tcl: $$($(1)_DIR)/floorplan_plan.stamp
	BUILD_ROOT=$(BUILD) $(PYTHON) flow/floorplan.py --settings $$($(1)_SETTINGS) --output $$@

$$($(1)_DIR)/2_1_floorplan.stamp: flow/floorplan.tcl $(2) $$($(1)_DIR)/floorplan_plan.tcl $$($(1)_COMMON) layout-force
	$$(layout_stamp)
$$($(1)_DIR)/2_1_floorplan.odb: $$($(1)_DIR)/2_1_floorplan.stamp
	env $$($(1)_ENV) NETLIST=$(2) $(LAYOUT_PNR) -exit flow/floorplan.tcl > $$($(1)_DIR)/2_1_floorplan.log 2>&1 \
	  || { tail -n 20 $$($(1)_DIR)/2_1_floorplan.log; exit 1; }

$$($(1)_DIR)/pins_plan.stamp: flow/pins.py $(2) $$($(1)_DIR)/floorplan_plan.tcl $$($(1)_COMMON) layout-force
	$$(layout_stamp)
$$($(1)_DIR)/pins_plan.tcl: $$($(1)_DIR)/pins_plan.stamp
	BUILD_ROOT=$(BUILD) $(PYTHON) flow/pins.py --settings $$($(1)_SETTINGS) --netlist $(2) \
	  --floorplan $$($(1)_DIR)/floorplan_plan.tcl --output $$@ --table $$($(1)_DIR)/pin_order.txt

$$($(1)_DIR)/2_2_pins.stamp: flow/pins.tcl $$($(1)_DIR)/2_1_floorplan.odb $$($(1)_DIR)/pins_plan.tcl $$($(1)_COMMON) layout-force
	$$(layout_stamp)
$$($(1)_DIR)/2_2_pins.odb: $$($(1)_DIR)/2_2_pins.stamp
	env $$($(1)_ENV) INPUT_DB=$$($(1)_DIR)/2_1_floorplan.odb $(LAYOUT_PNR) -exit flow/pins.tcl > $$($(1)_DIR)/2_2_pins.log 2>&1 \
	  || { tail -n 20 $$($(1)_DIR)/2_2_pins.log; exit 1; }

$$($(1)_DIR)/2_3_grid.stamp: flow/grid.tcl $$($(1)_DIR)/2_2_pins.odb $$($(1)_COMMON) layout-force
	$$(layout_stamp)
$$($(1)_DIR)/2_3_grid.odb: $$($(1)_DIR)/2_3_grid.stamp
	env $$($(1)_ENV) INPUT_DB=$$($(1)_DIR)/2_2_pins.odb $(LAYOUT_PNR) -exit flow/grid.tcl > $$($(1)_DIR)/2_3_grid.log 2>&1 \
	  || { tail -n 20 $$($(1)_DIR)/2_3_grid.log; exit 1; }

$$($(1)_DIR)/2_floorplan.stamp: flow/scan_swap.tcl $$($(1)_DIR)/2_3_grid.odb $$($(1)_COMMON) layout-force
	$$(layout_stamp)
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.stamp
	env $$($(1)_ENV) INPUT_DB=$$($(1)_DIR)/2_3_grid.odb $(LAYOUT_PNR) -exit flow/scan_swap.tcl > $$($(1)_DIR)/2_4_scan_swap.log 2>&1 \
	  || { tail -n 20 $$($(1)_DIR)/2_4_scan_swap.log; exit 1; }

$$($(1)_DIR)/3_1_global.stamp: flow/global_place.tcl $$($(1)_DIR)/2_floorplan.odb $$($(1)_COMMON) layout-force
	$$(layout_stamp)
$$($(1)_DIR)/3_1_global.odb: $$($(1)_DIR)/3_1_global.stamp
	env $$($(1)_ENV) INPUT_DB=$$($(1)_DIR)/2_floorplan.odb $(LAYOUT_PNR) -exit flow/global_place.tcl > $$($(1)_DIR)/3_1_global.log 2>&1 \
	  || { tail -n 20 $$($(1)_DIR)/3_1_global.log; exit 1; }

$$($(1)_DIR)/3_2_stitch.stamp: flow/scan_stitch.tcl $$($(1)_DIR)/3_1_global.odb $$($(1)_COMMON) layout-force
	$$(layout_stamp)
$$($(1)_DIR)/3_2_stitch.odb: $$($(1)_DIR)/3_2_stitch.stamp
	env $$($(1)_ENV) INPUT_DB=$$($(1)_DIR)/3_1_global.odb $(LAYOUT_PNR) -exit flow/scan_stitch.tcl > $$($(1)_DIR)/3_2_stitch.log 2>&1 \
	  || { tail -n 20 $$($(1)_DIR)/3_2_stitch.log; exit 1; }

$$($(1)_DIR)/3_place.stamp: flow/detail_place.tcl flow/spares.tcl $$($(1)_DIR)/3_2_stitch.odb $$($(1)_COMMON) layout-force
	$$(layout_stamp)
$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/3_place.stamp
	env $$($(1)_ENV) INPUT_DB=$$($(1)_DIR)/3_2_stitch.odb $(LAYOUT_PNR) -exit flow/detail_place.tcl > $$($(1)_DIR)/3_3_place.log 2>&1 \
	  || { tail -n 20 $$($(1)_DIR)/3_3_place.log; exit 1; }
$$($(1)_DIR)/3_place.def $$($(1)_DIR)/3_place.v: $$($(1)_DIR)/3_place.odb

$$($(1)_DIR)/4_cts.stamp: flow/cts.tcl flow/reports.tcl $$($(1)_DIR)/3_place.odb $$($(1)_COMMON) layout-force
	$$(layout_stamp)
$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/4_cts.stamp
	env $$($(1)_ENV) INPUT_DB=$$($(1)_DIR)/3_place.odb $(LAYOUT_PNR) -exit flow/cts.tcl > $$($(1)_DIR)/4_cts.log 2>&1 \
	  || { tail -n 20 $$($(1)_DIR)/4_cts.log; exit 1; }

$$($(1)_DIR)/5_route.stamp: flow/route.tcl flow/port_buffers.tcl flow/reports.tcl $$($(1)_DIR)/4_cts.odb $$($(1)_COMMON) layout-force
	$$(layout_stamp)
$$($(1)_DIR)/5_route.odb: $$($(1)_DIR)/5_route.stamp
	env $$($(1)_ENV) INPUT_DB=$$($(1)_DIR)/4_cts.odb $(LAYOUT_PNR) -exit flow/route.tcl > $$($(1)_DIR)/5_route.log 2>&1 \
	  || { tail -n 20 $$($(1)_DIR)/5_route.log; exit 1; }

# A level that sets $(1)_HOLD_TRIM takes surplus hold buffers off its routed
# database, each corner of $(1)_TRIM_CORNERS measured alone. A level that
# sets $(1)_HOLD_FIX then repairs the ends still under its hold margin on
# the extracted routes (flow/hold_fix.tcl).
$(1)_TRIMMED := $$($(1)_DIR)/$$(if $$($(1)_HOLD_TRIM),5_trim,5_route).odb
$(1)_ROUTED := $$(if $$($(1)_HOLD_FIX),$$($(1)_DIR)/5_hold.odb,$$($(1)_TRIMMED))
$(1)_TRIM_CORNERS ?= SS FF

$$($(1)_DIR)/5_trim.stamp: flow/hold_trim.tcl flow/reports.tcl $$($(1)_DIR)/5_route.odb $$($(1)_COMMON) layout-force
	$$(layout_stamp)
$$($(1)_DIR)/5_trim.odb: $$($(1)_DIR)/5_trim.stamp
	@input=$$($(1)_DIR)/5_route.odb; \
	for round in 1 2; do \
	  output=$$$$([ $$$$round = 2 ] && echo 5_trim || echo 5_trim_$$$$round); \
	  for corner in $$($(1)_TRIM_CORNERS); do \
	    env $$($(1)_ENV) INPUT_DB=$$$$input CORNER=$$$$corner TRIM_STEP=measure TRIM_ROUND=$$$$round \
	      $$$$([ $$$$corner != $$(firstword $$($(1)_TRIM_CORNERS)) ] && echo TRIM_ENDPOINTS=$$($(1)_DIR)/reports/5_5_trim$$$${round}_$$(firstword $$($(1)_TRIM_CORNERS)).txt) \
	      $(LAYOUT_PNR) -exit flow/hold_trim.tcl > $$($(1)_DIR)/5_5_trim$$$${round}_$$$$corner.log 2>&1 \
	      || { tail -n 20 $$($(1)_DIR)/5_5_trim$$$${round}_$$$$corner.log; exit 1; }; \
	  done; \
	  env $$($(1)_ENV) INPUT_DB=$$$$input TRIM_STEP=edit TRIM_ROUND=$$$$round TRIM_OUTPUT=$$$$output \
	    TRIM_CORNERS='$$($(1)_TRIM_CORNERS)' \
	    $(LAYOUT_PNR) -exit flow/hold_trim.tcl > $$($(1)_DIR)/5_5_trim$$$$round.log 2>&1 \
	    || { tail -n 20 $$($(1)_DIR)/5_5_trim$$$$round.log; exit 1; }; \
	  grep -h 'hold trim\|router violations' $$($(1)_DIR)/5_5_trim$$$$round.log; \
	  input=$$($(1)_DIR)/$$$$output.odb; \
	done

$$($(1)_DIR)/5_hold.stamp: flow/hold_fix.tcl flow/reports.tcl $$($(1)_TRIMMED) $$($(1)_COMMON) layout-force
	$$(layout_stamp)
$$($(1)_DIR)/5_hold.odb: $$($(1)_DIR)/5_hold.stamp
	env $$($(1)_ENV) INPUT_DB=$$($(1)_TRIMMED) $(LAYOUT_PNR) -exit flow/hold_fix.tcl > $$($(1)_DIR)/5_6_hold.log 2>&1 \
	  || { tail -n 20 $$($(1)_DIR)/5_6_hold.log; exit 1; }
	@grep -h 'hold fix\|router violations' $$($(1)_DIR)/5_6_hold.log

$$($(1)_DIR)/6_final.stamp: flow/final.tcl flow/reports.tcl $$($(1)_ROUTED) $$($(1)_COMMON) layout-force
	$$(layout_stamp)
$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/6_final.stamp
	env $$($(1)_ENV) INPUT_DB=$$($(1)_ROUTED) $(LAYOUT_PNR) -exit flow/final.tcl > $$($(1)_DIR)/6_final.log 2>&1 \
	  || { tail -n 20 $$($(1)_DIR)/6_final.log; exit 1; }
$$($(1)_DIR)/6_final.def $$($(1)_DIR)/6_final.v $$($(1)_DIR)/6_final.sdc: $$($(1)_DIR)/6_final.odb
$$(foreach corner,$(LAYOUT_CORNERS),$$($(1)_DIR)/6_final_$$(corner).spef): $$($(1)_DIR)/6_final.odb

$$($(1)_DIR)/6_final_gds.stamp: flow/gds_merge.py $$($(1)_DIR)/6_final.def $(4) layout-force
	$$(layout_stamp)
$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final_gds.stamp
	$(PYTHON) flow/gds_merge.py --def $$($(1)_DIR)/6_final.def --lyt $(LAYOUT_LYT) \
	  $$(addprefix --lef ,$(LAYOUT_LEFS) $$($(1)_LEFS)) $$(addprefix --gds ,$$($(1)_GDS) $(LAYOUT_CELL_GDS)) \
	  --allow-empty '$(LAYOUT_EMPTY_CELLS)' --output $$@ > $$($(1)_DIR)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $$($(1)_DIR)/6_final_gds.log; exit 1; }
	@tail -n 1 $$($(1)_DIR)/6_final_gds.log

# Views of one corner each, one session a corner.
$$($(1)_DIR)/views.stamp: flow/views.tcl $$($(1)_DIR)/6_final.odb $$($(1)_COMMON) layout-force
	$$(layout_stamp)
$$($(1)_DIR)/$(1)_%.lib: $$($(1)_DIR)/views.stamp
	env $$($(1)_ENV) INPUT_DB=$$($(1)_DIR)/6_final.odb CORNER=$$* \
	  $(LAYOUT_PNR) -exit flow/views.tcl > $$($(1)_DIR)/7_views_$$*.log 2>&1 \
	  || { tail -n 20 $$($(1)_DIR)/7_views_$$*.log; exit 1; }
$$($(1)_DIR)/$(1).lef: $$($(1)_DIR)/$(1)_SS.lib

$$($(1)_DIR)/reports/6_final.png: flow/picture.tcl $$($(1)_DIR)/6_final.def
	env SETTINGS=$$($(1)_SETTINGS) BUILD_ROOT=$(BUILD) DEF_FILE=$$($(1)_DIR)/6_final.def IMAGE_FILE=$$@ \
	  HIDDEN="Nets/Power Nets/Ground" QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $$($(1)_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $$($(1)_DIR)/picture.log; exit 1; }

$$($(1)_DIR)/reports/3_place.png: flow/picture.tcl $$($(1)_DIR)/3_place.def
	env SETTINGS=$$($(1)_SETTINGS) BUILD_ROOT=$(BUILD) DEF_FILE=$$($(1)_DIR)/3_place.def IMAGE_FILE=$$@ \
	  HIDDEN="Nets/Power Nets/Ground" QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $$($(1)_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $$($(1)_DIR)/picture.log; exit 1; }
$$($(1)_DIR)/reports/2_floorplan.png: flow/picture.tcl $$($(1)_DIR)/2_floorplan.odb
	env SETTINGS=$$($(1)_SETTINGS) BUILD_ROOT=$(BUILD) DEF_FILE=$$($(1)_DIR)/2_floorplan.def IMAGE_FILE=$$@ \
	  HIDDEN="Layers/M1 Layers/M2" QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $$($(1)_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $$($(1)_DIR)/picture.log; exit 1; }

endef

# ---------------------------------------------------------------- GDS

ASAP7_DIR          := $(FLOW_HOME)/platforms/asap7
LAYOUT_LYT         := $(ASAP7_DIR)/KLayout/asap7.lyt
LAYOUT_LEFS        := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                      $(foreach flavour,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
LAYOUT_CELL_GDS    := $(foreach flavour,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
# The kit's SRAMs ship no layout and stay black boxes.
LAYOUT_EMPTY_CELLS := ^fakeram_

uft_group_LEFS := $(ASAP7_DIR)/lef/fakeram_256x128.lef
uft_group_GDS  :=
uft_top_LEFS   := $(ASAP7_DIR)/lef/fakeram_256x64.lef $(BUILD)/uft_group/uft_group.lef
uft_top_GDS    := $(BUILD)/uft_group/6_final.gds

# ---------------------------------------------------------------- partition

GROUP_NETLIST ?= $(BUILD)/uft_group/synth.v
GROUP_SDC     := constraints/uft_group_func.sdc constraints/uft_ocv.sdc

# On global routes the group's hold repair reads many scan links 10 to 30 ps
# worse than the extracted layout does, so its surplus comes off there. Its
# input ports bind at TT, which is measured too.
uft_group_HOLD_TRIM    := 1
uft_group_TRIM_CORNERS := SS TT FF
uft_group_HOLD_FIX     := 1
$(eval $(call layout_level,uft_group,$(GROUP_NETLIST),$(GROUP_SDC),))

GROUP_VIEWS := $(BUILD)/uft_group/uft_group.lef $(foreach corner,$(LAYOUT_CORNERS),$(BUILD)/uft_group/uft_group_$(corner).lib)

# ---------------------------------------------------------------- top

TOP_NETLIST ?= $(BUILD)/uft_top/synth.v
TOP_SDC     := constraints/uft_top_func.sdc constraints/uft_top_crossings.sdc constraints/uft_ocv.sdc

# The group's metal past its outline, which its abstract leaves out, becomes
# obstructions of the top.
GROUP_EDGES := $(BUILD)/uft_group/uft_group_edges.tcl

$(BUILD)/uft_group/uft_group_edges.stamp: flow/block_edges.py $(BUILD)/uft_group/6_final.gds \
                                          $(BUILD)/uft_group/uft_group.lef layout-force
	$(layout_stamp)
$(GROUP_EDGES): $(BUILD)/uft_group/uft_group_edges.stamp
	$(PYTHON) flow/block_edges.py --lef $(BUILD)/uft_group/uft_group.lef --gds $(BUILD)/uft_group/6_final.gds \
	  --lyt $(LAYOUT_LYT) --output $@ > $(BUILD)/uft_group/7_block_edges.log 2>&1 \
	  || { tail -n 20 $(BUILD)/uft_group/7_block_edges.log; exit 1; }
	@tail -n 1 $(BUILD)/uft_group/7_block_edges.log

uft_top_HOLD_TRIM := 1
uft_top_HOLD_FIX  := 1
$(eval $(call layout_level,uft_top,$(TOP_NETLIST),$(TOP_SDC),$(GROUP_VIEWS) $(GROUP_EDGES) $(BUILD)/uft_group/6_final.gds))

TOP_VIEWS := $(BUILD)/uft_top/uft_top.lef $(foreach corner,$(LAYOUT_CORNERS),$(BUILD)/uft_top/uft_top_$(corner).lib)

# ---------------------------------------------------------------- bumps

# The top's supply sources in its sign-off configuration must be the bumps
# that its routed grid gives, and are written out anew here to be compared.
$(BUILD)/uft_top/bumps.toml: flow/bumps.py flow/settings/uft_top.tcl $(BUILD)/uft_top/6_final.def signoff/uft_top.toml
	BUILD_ROOT=$(BUILD) $(PYTHON) flow/bumps.py --settings flow/settings/uft_top.tcl \
	  --def $(BUILD)/uft_top/6_final.def --output $@ --check signoff/uft_top.toml

# ---------------------------------------------------------------- targets

.PHONY: floorplan-group place-group cts-group route-group gds-group views-group abstract-group
.PHONY: floorplan-top place-top cts-top route-top gds-top views-top check-bumps
.PHONY: pictures
.PHONY: check-floorplan check-floorplan-group check-floorplan-top check-floorplan-cases check-floorplan-top-cases

floorplan-group: $(BUILD)/uft_group/2_floorplan.odb
place-group:     $(BUILD)/uft_group/3_place.odb
cts-group:       $(BUILD)/uft_group/4_cts.odb
route-group:     $(BUILD)/uft_group/6_final.odb
gds-group:       $(BUILD)/uft_group/6_final.gds $(BUILD)/uft_group/reports/6_final.png
views-group:     $(GROUP_VIEWS)
abstract-group:  views-group
floorplan-top:   $(BUILD)/uft_top/2_floorplan.odb
place-top:       $(BUILD)/uft_top/3_place.odb
cts-top:         $(BUILD)/uft_top/4_cts.odb
route-top:       $(BUILD)/uft_top/6_final.odb
gds-top:         $(BUILD)/uft_top/6_final.gds $(BUILD)/uft_top/reports/6_final.png
views-top:       $(TOP_VIEWS)
check-bumps:     $(BUILD)/uft_top/bumps.toml

pictures: $(foreach level,uft_group uft_top,$(foreach stage,2_floorplan 3_place 6_final,$(BUILD)/$(level)/reports/$(stage).png))

check-floorplan: check-floorplan-group check-floorplan-top check-floorplan-cases check-floorplan-top-cases

check-floorplan-group: $(BUILD)/uft_group/3_place.def
	BUILD_ROOT=$(BUILD) $(PYTHON) scripts/check_floorplan.py --settings flow/settings/uft_group.tcl --def $<

check-floorplan-top: $(BUILD)/uft_top/3_place.def
	BUILD_ROOT=$(BUILD) $(PYTHON) scripts/check_floorplan.py --settings flow/settings/uft_top.tcl --def $<

# Each bad input must fail on the check that its first comment names.
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*.tcl)

check-floorplan-cases: $(BUILD)/uft_group/3_place.def
	@for case in $(FLOORPLAN_CASES); do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  result=$(BUILD)/uft_group/reports/$$(basename $$case .tcl).txt; \
	  BUILD_ROOT=$(BUILD) $(PYTHON) scripts/check_floorplan.py --settings flow/settings/uft_group.tcl \
	    --settings $$case --def $(BUILD)/uft_group/3_place.def > $$result 2>&1; \
	  if grep -q "^FAIL $$expect " $$result; then echo "$$case: fails on $$expect"; \
	  else echo "$$case: no failure on $$expect"; cat $$result; exit 1; fi; \
	done

# The top's outline and its west pins have bad inputs of their own, judged on
# the top's placement.
FLOORPLAN_TOP_CASES := $(wildcard tests/cases/top_floorplan_*.tcl)

check-floorplan-top-cases: $(BUILD)/uft_top/3_place.def
	@test -n "$(FLOORPLAN_TOP_CASES)" || { echo "no tests/cases/top_floorplan_*.tcl"; exit 1; }
	@for case in $(FLOORPLAN_TOP_CASES); do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  result=$(BUILD)/uft_top/reports/$$(basename $$case .tcl).txt; \
	  BUILD_ROOT=$(BUILD) $(PYTHON) scripts/check_floorplan.py --settings flow/settings/uft_top.tcl \
	    --settings $$case --def $(BUILD)/uft_top/3_place.def > $$result 2>&1; \
	  if grep -q "^FAIL $$expect " $$result; then echo "$$case: fails on $$expect"; \
	  else echo "$$case: no failure on $$expect"; cat $$result; exit 1; fi; \
	done
