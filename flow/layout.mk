# ----------------------------------------------------------------------------
# layout.mk : floorplan, pins, grid, scan and placement rules
# ----------------------------------------------------------------------------

THREADS  ?= 4
BUILD    ?= build
PYTHON   ?= python3
OPENROAD ?= openroad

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
                 THREADS=$(THREADS) SDC_FILE=constraints/$(1)_func.sdc
$(1)_COMMON   := flow/load.tcl flow/layout_settings.py $$($(1)_SETTINGS) $(3) $(4)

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

$$($(1)_DIR)/reports/3_place.png: flow/picture.tcl $$($(1)_DIR)/3_place.def
	env SETTINGS=$$($(1)_SETTINGS) BUILD_ROOT=$(BUILD) DEF_FILE=$$($(1)_DIR)/3_place.def IMAGE_FILE=$$@ \
	  HIDDEN="Nets/Power Nets/Ground" QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $$($(1)_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $$($(1)_DIR)/picture.log; exit 1; }
$$($(1)_DIR)/reports/2_floorplan.png: flow/picture.tcl $$($(1)_DIR)/2_floorplan.odb
	env SETTINGS=$$($(1)_SETTINGS) BUILD_ROOT=$(BUILD) DEF_FILE=$$($(1)_DIR)/2_floorplan.def IMAGE_FILE=$$@ \
	  HIDDEN="Layers/M1 Layers/M2" QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $$($(1)_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $$($(1)_DIR)/picture.log; exit 1; }

endef

# ---------------------------------------------------------------- partition

GROUP_NETLIST ?= $(BUILD)/uft_group/synth.v
GROUP_SDC     := constraints/uft_group_func.sdc constraints/uft_ocv.sdc

$(eval $(call layout_level,uft_group,$(GROUP_NETLIST),$(GROUP_SDC),))

GROUP_VIEWS := $(BUILD)/uft_group/uft_group.lef $(foreach corner,$(LAYOUT_CORNERS),$(BUILD)/uft_group/uft_group_$(corner).lib)

$(BUILD)/uft_group/abstract.stamp: flow/abstract.tcl $(BUILD)/uft_group/3_place.odb $(uft_group_COMMON) layout-force
	$(layout_stamp)
$(BUILD)/uft_group/uft_group_%.lib: $(BUILD)/uft_group/abstract.stamp
	env $(uft_group_ENV) INPUT_DB=$(BUILD)/uft_group/3_place.odb CORNER=$* \
	  $(LAYOUT_PNR) -exit flow/abstract.tcl > $(BUILD)/uft_group/4_abstract_$*.log 2>&1 \
	  || { tail -n 20 $(BUILD)/uft_group/4_abstract_$*.log; exit 1; }
$(BUILD)/uft_group/uft_group.lef: $(BUILD)/uft_group/uft_group_SS.lib

# ---------------------------------------------------------------- top

TOP_NETLIST ?= $(BUILD)/uft_top/synth.v
TOP_SDC     := constraints/uft_top_func.sdc constraints/uft_top_crossings.sdc constraints/uft_ocv.sdc

$(eval $(call layout_level,uft_top,$(TOP_NETLIST),$(TOP_SDC),$(GROUP_VIEWS)))

# ---------------------------------------------------------------- targets

.PHONY: floorplan-group place-group abstract-group floorplan-top place-top pictures
.PHONY: check-floorplan check-floorplan-group check-floorplan-top check-floorplan-cases

floorplan-group: $(BUILD)/uft_group/2_floorplan.odb
place-group:     $(BUILD)/uft_group/3_place.odb
abstract-group:  $(GROUP_VIEWS)
floorplan-top:   $(BUILD)/uft_top/2_floorplan.odb
place-top:       $(BUILD)/uft_top/3_place.odb

pictures: $(foreach level,uft_group uft_top,$(BUILD)/$(level)/reports/2_floorplan.png $(BUILD)/$(level)/reports/3_place.png)

check-floorplan: check-floorplan-group check-floorplan-top check-floorplan-cases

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
