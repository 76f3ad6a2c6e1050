# ----------------------------------------------------------------------------
# eco.mk : static-first ECO on the routed base databases
# ----------------------------------------------------------------------------

# The base revision's RTL, scripts and databases stay as they are. The ECO's
# RTL and test changes are patches in eco/, applied to a copy of the tree,
# and its layout is a script on the routed group of the base.

ECO_SRC       := $(BUILD)/eco/src
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_TREE      := rtl tb model tests
ECO_GROUP_DIR := $(BUILD)/uft_group_eco
ECO_TOP_DIR   := $(BUILD)/uft_top_eco
ECO_ENV        = SETTINGS=flow/settings/uft_group.tcl BUILD_ROOT=$(BUILD) BUILD_DIR=$(ECO_GROUP_DIR) \
                 THREADS=$(THREADS) SDC_FILE=constraints/uft_group_func.sdc LAYOUT_HOOKS=$(LAYOUT_HOOKS)

RTL_uft_group_eco := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_uft_group))

# ---------------------------------------------------------------- patched tree

$(ECO_SRC).stamp: $(ECO_PATCHES) $(shell find $(ECO_TREE) -type f) layout-force
	$(layout_stamp)
$(ECO_SRC)/applied: $(ECO_SRC).stamp
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_TREE) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || { echo "ECO patch $$patch does not apply"; exit 1; }; \
	done
	@echo "ECO tree: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"
	@touch $@
$(RTL_uft_group_eco): $(ECO_SRC)/applied

# ---------------------------------------------------------------- synthesis of the patched RTL

# Only the sign-off's equivalence check reads this netlist. The layout keeps
# the base netlist and takes the change by script.
$(ECO_GROUP_DIR)/synth/synth.inputs: $(ECO_SRC)/applied FORCE
	$(call stamp,$(SYNTH_VERSION),$(RTL_uft_group_eco) $(SDC_uft_group) $(SYNTH_SCRIPTS))
$(ECO_GROUP_DIR)/synth/synth.v: $(ECO_GROUP_DIR)/synth/synth.inputs
	$(call synthesize,uft_group,$(ECO_GROUP_DIR)/synth,$(RTL_uft_group_eco),constraints/uft_group_func.sdc,,)

# ---------------------------------------------------------------- layout

$(ECO_GROUP_DIR)/eco_edits.stamp: flow/eco.py $(BUILD)/uft_group/6_final.v layout-force
	$(layout_stamp)
$(ECO_GROUP_DIR)/eco_edits.tcl: $(ECO_GROUP_DIR)/eco_edits.stamp
	$(PYTHON) flow/eco.py --netlist $(BUILD)/uft_group/6_final.v --output $@

$(ECO_GROUP_DIR)/5_route.stamp: flow/eco.tcl flow/reports.tcl $(ECO_GROUP_DIR)/eco_edits.tcl \
                                $(BUILD)/uft_group/6_final.odb $(uft_group_COMMON) layout-force
	$(layout_stamp)
$(ECO_GROUP_DIR)/5_route.odb: $(ECO_GROUP_DIR)/5_route.stamp
	env $(ECO_ENV) INPUT_DB=$(BUILD)/uft_group/6_final.odb ECO_EDITS=$(ECO_GROUP_DIR)/eco_edits.tcl \
	  $(LAYOUT_PNR) -exit flow/eco.tcl > $(ECO_GROUP_DIR)/5_eco.log 2>&1 \
	  || { tail -n 20 $(ECO_GROUP_DIR)/5_eco.log; exit 1; }

$(ECO_GROUP_DIR)/6_final.stamp: flow/final.tcl flow/reports.tcl $(ECO_GROUP_DIR)/5_route.odb $(uft_group_COMMON) layout-force
	$(layout_stamp)
$(ECO_GROUP_DIR)/6_final.odb: $(ECO_GROUP_DIR)/6_final.stamp
	env $(ECO_ENV) INPUT_DB=$(ECO_GROUP_DIR)/5_route.odb $(LAYOUT_PNR) -exit flow/final.tcl > $(ECO_GROUP_DIR)/6_final.log 2>&1 \
	  || { tail -n 20 $(ECO_GROUP_DIR)/6_final.log; exit 1; }
$(ECO_GROUP_DIR)/6_final.def $(ECO_GROUP_DIR)/6_final.v $(ECO_GROUP_DIR)/6_final.sdc: $(ECO_GROUP_DIR)/6_final.odb
$(foreach corner,$(LAYOUT_CORNERS),$(ECO_GROUP_DIR)/6_final_$(corner).spef): $(ECO_GROUP_DIR)/6_final.odb

$(ECO_GROUP_DIR)/6_final_gds.stamp: flow/gds_merge.py $(ECO_GROUP_DIR)/6_final.def layout-force
	$(layout_stamp)
$(ECO_GROUP_DIR)/6_final.gds: $(ECO_GROUP_DIR)/6_final_gds.stamp
	$(PYTHON) flow/gds_merge.py --def $(ECO_GROUP_DIR)/6_final.def --lyt $(LAYOUT_LYT) \
	  $(addprefix --lef ,$(LAYOUT_LEFS) $(uft_group_LEFS)) $(addprefix --gds ,$(LAYOUT_CELL_GDS)) \
	  --allow-empty '$(LAYOUT_EMPTY_CELLS)' --output $@ > $(ECO_GROUP_DIR)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_GROUP_DIR)/6_final_gds.log; exit 1; }
	@tail -n 1 $(ECO_GROUP_DIR)/6_final_gds.log

$(ECO_GROUP_DIR)/views.stamp: flow/views.tcl $(ECO_GROUP_DIR)/6_final.odb $(uft_group_COMMON) layout-force
	$(layout_stamp)
$(ECO_GROUP_DIR)/uft_group_%.lib: $(ECO_GROUP_DIR)/views.stamp
	env $(ECO_ENV) INPUT_DB=$(ECO_GROUP_DIR)/6_final.odb CORNER=$* \
	  $(LAYOUT_PNR) -exit flow/views.tcl > $(ECO_GROUP_DIR)/7_views_$*.log 2>&1 \
	  || { tail -n 20 $(ECO_GROUP_DIR)/7_views_$*.log; exit 1; }
$(ECO_GROUP_DIR)/uft_group.lef: $(ECO_GROUP_DIR)/uft_group_SS.lib

$(ECO_GROUP_DIR)/reports/6_final.png: flow/picture.tcl $(ECO_GROUP_DIR)/6_final.def
	env SETTINGS=flow/settings/uft_group.tcl BUILD_ROOT=$(BUILD) DEF_FILE=$(ECO_GROUP_DIR)/6_final.def IMAGE_FILE=$@ \
	  HIDDEN="Nets/Power Nets/Ground" QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(ECO_GROUP_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(ECO_GROUP_DIR)/picture.log; exit 1; }

ECO_GROUP_VIEWS := $(ECO_GROUP_DIR)/uft_group.lef $(foreach corner,$(LAYOUT_CORNERS),$(ECO_GROUP_DIR)/uft_group_$(corner).lib)

# The top's layout does not change. Its GDS is merged again with the ECO's
# group, and its timing reads the ECO's group views.
$(ECO_TOP_DIR)/6_final_gds.stamp: flow/gds_merge.py $(BUILD)/uft_top/6_final.def $(ECO_GROUP_DIR)/6_final.gds \
                                  $(ECO_GROUP_DIR)/uft_group.lef layout-force
	$(layout_stamp)
$(ECO_TOP_DIR)/6_final.gds: $(ECO_TOP_DIR)/6_final_gds.stamp
	$(PYTHON) flow/gds_merge.py --def $(BUILD)/uft_top/6_final.def --lyt $(LAYOUT_LYT) \
	  $(addprefix --lef ,$(LAYOUT_LEFS) $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ECO_GROUP_DIR)/uft_group.lef) \
	  $(addprefix --gds ,$(ECO_GROUP_DIR)/6_final.gds $(LAYOUT_CELL_GDS)) \
	  --allow-empty '$(LAYOUT_EMPTY_CELLS)' --output $@ > $(ECO_TOP_DIR)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_TOP_DIR)/6_final_gds.log; exit 1; }
	@tail -n 1 $(ECO_TOP_DIR)/6_final_gds.log

# The ECO's top database is the base's, copied, so that the frozen check has
# a start of its own to compare with.
$(ECO_TOP_DIR)/6_final.def: $(BUILD)/uft_top/6_final.def
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------- equivalence

# The hints are the stages of the patched RTL's own synthesis: with the base's
# stages the proof found no relation for the hit select's registers and gave
# no answer after 37 minutes.
$(ECO_GROUP_DIR)/equiv.inputs: $(ECO_GROUP_DIR)/6_final.v $(ECO_GROUP_DIR)/synth/synth.v $(ECO_SRC)/applied FORCE
	$(call stamp,$(SYNTH_VERSION) $(EQUIV_VERSION),$< $(ECO_GROUP_DIR)/synth/synth.v $(RTL_uft_group_eco) $(EQUIV_SCRIPTS))
$(ECO_GROUP_DIR)/equiv.pass: $(ECO_GROUP_DIR)/equiv.inputs
	$(call prove_equivalent,uft_group,$(ECO_GROUP_DIR)/6_final.v,$(ECO_GROUP_DIR)/equiv,$(RTL_uft_group_eco),clk,rst_n,,,$(ECO_GROUP_DIR)/synth/synth_stages)
	touch $@

# ---------------------------------------------------------------- targets

.PHONY: eco-tree eco-synth eco-route eco-gds eco-views eco-equiv eco-top-gds eco eco-signoff

eco-tree:    $(ECO_SRC)/applied
eco-synth:   $(ECO_GROUP_DIR)/synth/synth.v
eco-route:   $(ECO_GROUP_DIR)/6_final.odb
eco-gds:     $(ECO_GROUP_DIR)/6_final.gds $(ECO_GROUP_DIR)/reports/6_final.png
eco-views:   $(ECO_GROUP_VIEWS)
eco-equiv:   $(ECO_GROUP_DIR)/equiv.pass
eco-top-gds: $(ECO_TOP_DIR)/6_final.gds $(ECO_TOP_DIR)/6_final.def
eco:         eco-tree eco-synth eco-gds eco-views eco-top-gds

# Both levels of the ECO revision, the group first, and its own proof.
# Every step goes on after a failure, and the target fails if any does.
eco-signoff: eco
	@status=0; \
	$(SIGNOFF) run signoff/uft_group_eco.toml -j $(SIGNOFF_LEVEL_JOBS) --out $(BUILD)/signoff/uft_group_eco || status=1; \
	$(SIGNOFF) run signoff/uft_top_eco.toml -j $(SIGNOFF_LEVEL_JOBS) --out $(BUILD)/signoff/uft_top_eco || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	exit $$status
