# ----------------------------------------------------------------------------
# trial.mk : a top floorplan trial, placed and globally routed
# ----------------------------------------------------------------------------

# A trial takes the top's netlist and the group's views of the build, and
# its own settings file, and runs to global route in a folder of its own:
#   make trial-top TRIAL_SETTINGS=flow/settings/trials/NAME.tcl
# The layout stamps of the build are neither read nor written.

TRIAL_SETTINGS ?=
TRIAL_NAME     := $(basename $(notdir $(TRIAL_SETTINGS)))
TRIAL_DIR      := $(BUILD)/trials/$(TRIAL_NAME)
TRIAL_THREADS  ?= $(THREADS)
TRIAL_ENV       = SETTINGS=$(TRIAL_SETTINGS) BUILD_ROOT=$(BUILD) BUILD_DIR=$(TRIAL_DIR) THREADS=$(TRIAL_THREADS) \
                  SDC_FILE=constraints/uft_top_func.sdc LAYOUT_HOOKS=$(LAYOUT_HOOKS)
TRIAL_STAGES   := 2_1_floorplan:floorplan 2_2_pins:pins 2_3_grid:grid 2_floorplan:scan_swap \
                  3_1_global:global_place 3_2_stitch:scan_stitch 3_place:detail_place 4_cts:cts \
                  5_1_global:global_route

.PHONY: trial-top

trial-top: $(BUILD)/uft_top/synth.v $(GROUP_VIEWS)
	@test -n "$(TRIAL_SETTINGS)" || { echo "TRIAL_SETTINGS names the trial's settings file"; exit 1; }
	@rm -rf $(TRIAL_DIR) && mkdir -p $(TRIAL_DIR)/reports
	BUILD_ROOT=$(BUILD) $(PYTHON) flow/floorplan.py --settings $(TRIAL_SETTINGS) --output $(TRIAL_DIR)/floorplan_plan.tcl
	BUILD_ROOT=$(BUILD) $(PYTHON) flow/pins.py --settings $(TRIAL_SETTINGS) --netlist $(BUILD)/uft_top/synth.v \
	  --floorplan $(TRIAL_DIR)/floorplan_plan.tcl --output $(TRIAL_DIR)/pins_plan.tcl --table $(TRIAL_DIR)/pin_order.txt
	@input=""; for stage in $(TRIAL_STAGES); do \
	  name=$${stage%%:*}; script=$${stage##*:}; \
	  echo "trial $(TRIAL_NAME): $$name"; \
	  env $(TRIAL_ENV) $${input:+INPUT_DB=$$input} NETLIST=$(BUILD)/uft_top/synth.v \
	    $(LAYOUT_PNR) -exit flow/$$script.tcl > $(TRIAL_DIR)/$$name.log 2>&1 \
	    || { tail -n 20 $(TRIAL_DIR)/$$name.log; exit 1; }; \
	  input=$(TRIAL_DIR)/$$name.odb; \
	done
	SETTINGS=$(TRIAL_SETTINGS) BUILD_ROOT=$(BUILD) DEF_FILE=$(TRIAL_DIR)/5_1_global.def IMAGE_FILE=$(TRIAL_DIR)/reports/5_1_congestion.png \
	  PICTURE_WIDTH=2400 QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads 2 -exit flow/congestion_picture.tcl \
	  > $(TRIAL_DIR)/congestion_picture.log 2>&1 || { tail -n 20 $(TRIAL_DIR)/congestion_picture.log; exit 1; }
	@grep -h 'GRT-9038\|GRT-9011' $(TRIAL_DIR)/5_1_global.log | tail -n 3
	@head -n 3 $(TRIAL_DIR)/reports/5_1_global_summary.rpt $(TRIAL_DIR)/reports/5_2_repaired_summary.rpt
