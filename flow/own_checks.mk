# ----------------------------------------------------------------------------
# own_checks.mk : flat timing, scan shift, reset and target checks
# ----------------------------------------------------------------------------

include tools/own_checks.mk

BUILD        ?= build
THREADS      ?= 4
PYTHON       ?= python3
OWN_DIR      ?= $(BUILD)/own_checks
OWN_TIMEOUT  ?= 1800
OWN_PNR       = $(if $(PNR),$(PNR),$(error PNR is not set, tools/tools.mk names the place-and-route tool))
OWN_PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: own-checks own-checks-cases flat-timing scan-shift scan-shift-group scan-shift-top \
        reset-xcheck check-targets own-parasitics

# ---------------------------------------------------------------- inputs

# The checks judge the routed layouts. OWN_STAGE=place runs them on the
# placed ones, with wires estimated from placement and ideal clocks.
OWN_STAGE ?= final

ifeq ($(OWN_STAGE),place)
OWN_NETLIST_uft_group  ?= $(BUILD)/uft_group/3_place.v
OWN_NETLIST_uft_top    ?= $(BUILD)/uft_top/3_place.v
OWN_DEF_uft_group      ?= $(BUILD)/uft_group/3_place.def
OWN_DEF_uft_top        ?= $(BUILD)/uft_top/3_place.def
OWN_SPEF_uft_group_SS  ?= $(OWN_DIR)/parasitics/uft_group.spef
OWN_SPEF_uft_group_FF  ?= $(OWN_DIR)/parasitics/uft_group.spef
OWN_SPEF_uft_top_SS    ?= $(OWN_DIR)/parasitics/uft_top.spef
OWN_SPEF_uft_top_FF    ?= $(OWN_DIR)/parasitics/uft_top.spef
OWN_CLOCK_TREE         := 0
FLAT_PARASITICS        := own-parasitics
else
OWN_NETLIST_uft_group  ?= $(BUILD)/uft_group/6_final.v
OWN_NETLIST_uft_top    ?= $(BUILD)/uft_top/6_final.v
OWN_DEF_uft_group      ?= $(BUILD)/uft_group/6_final.def
OWN_DEF_uft_top        ?= $(BUILD)/uft_top/6_final.def
OWN_SPEF_uft_group_SS  ?= $(BUILD)/uft_group/6_final_SS.spef
OWN_SPEF_uft_group_FF  ?= $(BUILD)/uft_group/6_final_FF.spef
OWN_SPEF_uft_top_SS    ?= $(BUILD)/uft_top/6_final_SS.spef
OWN_SPEF_uft_top_FF    ?= $(BUILD)/uft_top/6_final_FF.spef
OWN_CLOCK_TREE         := 1
FLAT_PARASITICS        :=
endif

# A bad-input case hands an edited copy of one input through OWN_REPLACE,
# as ORIGINAL=COPY.
OWN_REPLACE ?=
own_input = $(foreach file,$(1),$(or $(patsubst $(file)=%,%,$(filter $(file)=%,$(OWN_REPLACE))),$(file)))

# Cell functions are the same at every corner.
OWN_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
    $(firstword $(sort $(wildcard $(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_TT_nldm_2*.lib*)))))

OWN_LEFS := $(OWN_PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(foreach flavour,R L SL,$(OWN_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
            $(OWN_PLATFORM)/lef/fakeram_256x128.lef $(OWN_PLATFORM)/lef/fakeram_256x64.lef \
            $(BUILD)/uft_group/uft_group.lef

MACRO_MODELS := tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv

# ---------------------------------------------------------------- all checks

own-checks: flat-timing scan-shift reset-xcheck check-targets

# ---------------------------------------------------------------- flat timing

FLAT_MODES     ?= func shift
FLAT_CORNERS   ?= SS FF
FLAT_SDC_func  ?= constraints/uft_top_func.sdc
FLAT_SDC_shift ?= constraints/uft_top_shift.sdc

own-parasitics:
	@mkdir -p $(OWN_DIR)/parasitics
	@for level in uft_group uft_top; do \
	  env SETTINGS=flow/settings/$$level.tcl BUILD_ROOT=$(BUILD) BUILD_DIR=$(OWN_DIR)/parasitics/$$level \
	    THREADS=$(THREADS) INPUT_DB=$(BUILD)/$$level/3_place.odb SPEF_FILE=$(OWN_DIR)/parasitics/$$level.spef \
	    $(OWN_PNR) -exit scripts/placed_parasitics.tcl > $(OWN_DIR)/parasitics/$$level.log 2>&1 \
	  || { tail -n 20 $(OWN_DIR)/parasitics/$$level.log; exit 1; }; \
	done

# One session for each mode and corner, so that no corner's view leaks into
# another's. Every session runs, and the target fails after the last.
flat_session = env MODE=$(1) CORNER=$(2) REPORT_DIR=$(OWN_DIR)/flat_timing CLOCK_TREE=$(OWN_CLOCK_TREE) \
    THREADS=$(THREADS) SDC_FILE=$(call own_input,$(FLAT_SDC_$(1))) \
    TOP_NETLIST=$(call own_input,$(OWN_NETLIST_uft_top)) GROUP_NETLIST=$(call own_input,$(OWN_NETLIST_uft_group)) \
    TOP_SPEF=$(OWN_SPEF_uft_top_$(2)) GROUP_SPEF=$(OWN_SPEF_uft_group_$(2)) \
    timeout $(OWN_TIMEOUT) $(OWN_PNR) -exit scripts/flat_timing.tcl > $(OWN_DIR)/flat_timing/$(1)_$(2).log 2>&1 \
    && passed=$$((passed + 1)) || failed=$$((failed + 1)); \
    grep -h '^FLAT' $(OWN_DIR)/flat_timing/$(1)_$(2).log \
    || echo 'FLAT FAIL $(1) $(2): no result, see $(OWN_DIR)/flat_timing/$(1)_$(2).log';

flat-timing: $(FLAT_PARASITICS)
	@mkdir -p $(OWN_DIR)/flat_timing
	@passed=0; failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner)))) \
	echo "timing: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------- scan shift

# $(call scan_level,LEVEL,NETLISTS,TRACE OPTIONS)
define scan_level
	@mkdir -p $(OWN_DIR)/scan_shift/$(1)
	@$(PYTHON) scripts/cell_models.py --liberty $(OWN_LIBERTY) --netlist $(2) \
	  --output $(OWN_DIR)/scan_shift/$(1)/cells.v
	@$(PYTHON) scripts/scan_shift.py --top $(1) --netlist $(2) $(3) \
	  --report $(wildcard $(BUILD)/$(1)/reports/scan_chains.rpt) --output $(OWN_DIR)/scan_shift/$(1)
	@timeout $(OWN_TIMEOUT) $(call own_simulate,scan_shift_tb,$(OWN_DIR)/scan_shift/$(1)/sim.log,\
	  $(OWN_DIR)/scan_shift/$(1)/cells.v $(MACRO_MODELS) $(2) $(OWN_DIR)/scan_shift/$(1)/scan_shift_tb.sv); \
	$(PYTHON) scripts/scan_shift.py --verdict $(OWN_DIR)/scan_shift/$(1)/sim.log --status $$? \
	  --output $(OWN_DIR)/scan_shift/$(1)
endef

# Top chain 4g+c runs through chain c of group g.
SCAN_THROUGH := $(join $(addsuffix =,$(shell seq 0 15)),$(foreach group,0 1 2 3,$(foreach chain,0 1 2 3,u_group$(group):$(chain))))

scan-shift: scan-shift-group scan-shift-top

scan-shift-group:
	$(call scan_level,uft_group,$(call own_input,$(OWN_NETLIST_uft_group)),--ports 0 1 2 3)

scan-shift-top:
	$(call scan_level,uft_top,$(call own_input,$(OWN_NETLIST_uft_group) $(OWN_NETLIST_uft_top)),\
	  --block uft_group:4 --ports $(shell seq 0 19) --through $(SCAN_THROUGH))

# ---------------------------------------------------------------- reset

RESET_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/uft_top.json"))["files"]))')

reset-xcheck:
	@mkdir -p $(OWN_DIR)/reset_xcheck
	@$(PYTHON) scripts/cell_models.py --liberty $(foreach lib,$(OWN_LIBERTY),$(if $(findstring _SEQ_RVT_,$(lib)),$(lib))) \
	  --cell ICGx1_ASAP7_75t_R --output $(OWN_DIR)/reset_xcheck/clock_gate.v
	@timeout $(OWN_TIMEOUT) $(call own_simulate,reset_xcheck_tb,$(OWN_DIR)/reset_xcheck/sim.log,\
	  $(OWN_DIR)/reset_xcheck/clock_gate.v $(MACRO_MODELS) $(call own_input,$(RESET_RTL)) tests/reset_xcheck_tb.sv); \
	status=$$?; \
	grep -h '^RESET\|^reset:' $(OWN_DIR)/reset_xcheck/sim.log || tail -n 20 $(OWN_DIR)/reset_xcheck/sim.log; \
	test $$status -eq 0 && grep -q '^reset: [1-9][0-9]* passed, 0 failed' $(OWN_DIR)/reset_xcheck/sim.log

# ---------------------------------------------------------------- targets

check-targets:
	@$(PYTHON) scripts/check_targets.py \
	  --level uft_group $(call own_input,$(OWN_DEF_uft_group) $(OWN_NETLIST_uft_group)) signoff/uft_group.limits.toml \
	  --level uft_top $(call own_input,$(OWN_DEF_uft_top) $(OWN_NETLIST_uft_top)) signoff/uft_top.limits.toml \
	  --lef $(OWN_LEFS)

# ---------------------------------------------------------------- ECO revision

# The same checks with the ECO's group in the base top, whose layout the
# ECO leaves as it is, and the reset check on the patched RTL.
ECO_RESET_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/uft_top_eco.json"))["files"]))')

.PHONY: own-checks-eco

own-checks-eco:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-checks OWN_DIR=$(BUILD)/own_checks_eco \
	  OWN_NETLIST_uft_group=$(BUILD)/uft_group_eco/6_final.v OWN_DEF_uft_group=$(BUILD)/uft_group_eco/6_final.def \
	  OWN_SPEF_uft_group_SS=$(BUILD)/uft_group_eco/6_final_SS.spef OWN_SPEF_uft_group_FF=$(BUILD)/uft_group_eco/6_final_FF.spef \
	  RESET_RTL="$(ECO_RESET_RTL)"

# ---------------------------------------------------------------- bad inputs

# Each case is a sed script that edits one input. Its header names the input
# (a variable of this file or a path), the make command and the text that
# the failure must show.
OWN_CASES := $(sort $(wildcard $(foreach check,flat_timing scan_shift reset_xcheck check_targets,tests/cases/$(check)_*.sed)))
case_field = $(shell sed -n 's/^# $(2): *//p' $(1))

# The constraints source their neighbours, so those are copied beside an
# edited SDC.
define own_case
.PHONY: own-case-$(2)
own-checks-cases: own-case-$(2)
own-case-$(2):
	@rm -rf $(OWN_DIR)/cases/$(2)
	@mkdir -p $(OWN_DIR)/cases/$(2)
	@original='$(or $($(strip $(call case_field,$(1),input))),$(strip $(call case_field,$(1),input)))'; \
	copy=$(OWN_DIR)/cases/$(2)/$$$$(basename $$$$original); \
	case $$$$original in *.sdc) cp $$$$(dirname $$$$original)/*.sdc $(OWN_DIR)/cases/$(2)/ ;; esac; \
	sed -f $(1) $$$$original > $$$$copy || exit 1; \
	if cmp -s $$$$original $$$$copy; then echo "$(1): the edit changes nothing in $$$$original"; exit 1; fi; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(call case_field,$(1),make) OWN_DIR=$(OWN_DIR)/cases/$(2) \
	  OWN_REPLACE="$$$$original=$$$$copy" > $(OWN_DIR)/cases/$(2)/check.log 2>&1; \
	status=$$$$?; \
	expect='$(call case_field,$(1),expect)'; \
	if [ $$$$status -eq 0 ]; then \
	  echo "$(1): no failure"; tail -n 20 $(OWN_DIR)/cases/$(2)/check.log; exit 1; \
	elif ! grep -qF "$$$$expect" $(OWN_DIR)/cases/$(2)/check.log; then \
	  echo "$(1): fails, but not on '$$$$expect'"; tail -n 20 $(OWN_DIR)/cases/$(2)/check.log; exit 1; \
	else \
	  echo "$(1): fails on '$$$$expect'"; grep -F "$$$$expect" $(OWN_DIR)/cases/$(2)/check.log | head -n 3; \
	fi
endef

$(foreach case,$(OWN_CASES),$(eval $(call own_case,$(case),$(basename $(notdir $(case))))))

# ---------------------------------------------------------------- ECO frozen

ECO_FROZEN_BASE  ?= $(BUILD)/uft_group/6_final.def
ECO_FROZEN_ECO   ?= $(BUILD)/uft_group_eco/6_final.def
ECO_FROZEN_CASES := $(sort $(wildcard tests/cases/eco_frozen_*.sed))

.PHONY: check-eco-frozen check-eco-frozen-cases

check-eco-frozen:
	@$(PYTHON) scripts/check_eco_frozen.py $(ECO_FROZEN_BASE) $(ECO_FROZEN_ECO)

# Each case edits a copy of the base, which is then checked against the
# base. The copies are large, so each is removed once it is judged.
check-eco-frozen-cases:
	@test -n "$(ECO_FROZEN_CASES)" || { echo "no tests/cases/eco_frozen_*.sed"; exit 1; }
	@mkdir -p $(OWN_DIR)/eco_frozen
	@failed=0; \
	for case in $(ECO_FROZEN_CASES); do \
	  name=$$(basename $$case .sed); copy=$(OWN_DIR)/eco_frozen/$$name.def; log=$(OWN_DIR)/eco_frozen/$$name.log; \
	  expect=$$(sed -n 's/^# expect: *//p' $$case); \
	  if [ -z "$$expect" ]; then \
	    echo "$$case: no expect line"; failed=$$((failed + 1)); continue; \
	  fi; \
	  if ! sed -f $$case $(ECO_FROZEN_BASE) > $$copy || cmp -s $(ECO_FROZEN_BASE) $$copy; then \
	    echo "$$case: the edit fails or changes nothing in $(ECO_FROZEN_BASE)"; failed=$$((failed + 1)); \
	  elif $(PYTHON) scripts/check_eco_frozen.py $(ECO_FROZEN_BASE) $$copy > $$log 2>&1; then \
	    echo "$$case: no failure"; tail -n 5 $$log; failed=$$((failed + 1)); \
	  elif ! grep -qF -- "$$expect" $$log; then \
	    echo "$$case: fails, but not on '$$expect'"; tail -n 20 $$log; failed=$$((failed + 1)); \
	  else \
	    echo "$$case: fails on '$$expect'"; grep -F -- "$$expect" $$log | head -n 3; \
	  fi; \
	  rm -f $$copy; \
	done; \
	echo "eco frozen cases: $$failed of $(words $(ECO_FROZEN_CASES)) not as expected"; \
	test $$failed -eq 0

# ---------------------------------------------------------------- cell classes

# Cells of each level by class, placed and routed side by side, and the
# design's sum with every group copy counted.
CELL_CLASS_LEVELS ?= uft_group uft_top
CELL_CLASS_STAGES ?= 3_place 6_final
CELL_CLASS_CLOCKS ?= clk hclk
CELL_CLASS_LEFS   := $(foreach flavour,R L SL,$(OWN_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                     $(OWN_PLATFORM)/lef/fakeram_256x128.lef $(OWN_PLATFORM)/lef/fakeram_256x64.lef
CELL_CLASS_CASES  := $(sort $(wildcard tests/cases/cell_classes_*.sed))

.PHONY: cell-classes

cell-classes:
	@$(PYTHON) scripts/cell_classes.py \
	  $(foreach level,$(CELL_CLASS_LEVELS),--level $(level) \
	    $(call own_input,$(foreach stage,$(CELL_CLASS_STAGES),$(BUILD)/$(level)/$(stage).def))) \
	  --lef $(CELL_CLASS_LEFS) --liberty $(OWN_LIBERTY) --clock-port $(CELL_CLASS_CLOCKS)

$(foreach case,$(CELL_CLASS_CASES),$(eval $(call own_case,$(case),$(basename $(notdir $(case))))))

# ---------------------------------------------------------------- clock figures and hold paths

# Reports, not checks, on a routed level, each corner alone: the clock
# arrival, skew, port-register spread, gated branches and bank leads; and
# the worst path through each hold cell, summed by class.
REPORT_CORNERS ?= SS TT FF
REPORT_ENV      = SETTINGS=flow/settings/$(1).tcl BUILD_ROOT=$(BUILD) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
                  SDC_FILE=constraints/$(1)_func.sdc INPUT_DB=$(BUILD)/$(1)/6_final.odb CORNER=$(2) \
                  SPEF=$(BUILD)/$(1)/6_final_$(2).spef

.PHONY: clock-figures hold-paths

clock-figures: $(foreach level,uft_group uft_top,$(foreach corner,SS FF,$(BUILD)/$(level)/reports/clock_figures_$(corner).txt))
	@for report in $^; do cat $$report; echo; done

hold-paths: $(foreach level,uft_group uft_top,$(BUILD)/$(level)/reports/hold_classes.txt)
	@for report in $^; do echo "== $$report"; cat $$report; echo; done

define level_reports
$(BUILD)/$(1)/reports/clock_figures_%.txt: scripts/clock_figures.tcl $(BUILD)/$(1)/6_final.odb
	env $$(call REPORT_ENV,$(1),$$*) REPORT=$$@ $(LAYOUT_PNR) -exit scripts/clock_figures.tcl \
	  > $(BUILD)/$(1)/clock_figures_$$*.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/clock_figures_$$*.log; exit 1; }

$(BUILD)/$(1)/reports/hold_paths_%.tsv: scripts/hold_paths.tcl $(BUILD)/$(1)/6_final.odb
	env $$(call REPORT_ENV,$(1),$$*) REPORT=$$@ $(LAYOUT_PNR) -exit scripts/hold_paths.tcl \
	  > $(BUILD)/$(1)/hold_paths_$$*.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/hold_paths_$$*.log; exit 1; }

$(BUILD)/$(1)/reports/hold_classes.txt: scripts/hold_classes.py $(foreach corner,$(REPORT_CORNERS),$(BUILD)/$(1)/reports/hold_paths_$(corner).tsv)
	$(PYTHON) scripts/hold_classes.py --target 5 \
	  $(foreach corner,$(REPORT_CORNERS),--corner $(corner) $(BUILD)/$(1)/reports/hold_paths_$(corner).tsv) > $$@
endef

$(foreach level,uft_group uft_top,$(eval $(call level_reports,$(level))))

# ---------------------------------------------------------------- SRAM clock leads

# The top's result banks against the registers that drive and read them, on
# the routed top at SS and FF, each corner alone. A report, not a check.
.PHONY: sram-clock-leads
sram-clock-leads: $(foreach corner,SS FF,$(BUILD)/uft_top/reports/sram_clock_leads_$(corner).txt)

$(BUILD)/uft_top/reports/sram_clock_leads_%.txt: scripts/sram_clock_leads.tcl $(BUILD)/uft_top/6_final.odb
	env SETTINGS=flow/settings/uft_top.tcl BUILD_ROOT=$(BUILD) BUILD_DIR=$(BUILD)/uft_top THREADS=$(THREADS) \
	  SDC_FILE=constraints/uft_top_func.sdc INPUT_DB=$(BUILD)/uft_top/6_final.odb CORNER=$* \
	  SPEF=$(BUILD)/uft_top/6_final_$*.spef REPORT=$@ $(LAYOUT_PNR) -exit scripts/sram_clock_leads.tcl \
	  > $(BUILD)/uft_top/sram_clock_leads_$*.log 2>&1 || { tail -n 20 $(BUILD)/uft_top/sram_clock_leads_$*.log; exit 1; }
	@cat $@
