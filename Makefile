# ----------------------------------------------------------------------------
# Makefile : Twiner-UFT build from RTL to sign-off
# ----------------------------------------------------------------------------

include tools/tools.mk

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: FORCE synth synth-group synth-top equiv-group equiv-group-placed equiv-top \
        model bench early early-group early-top validate function-group function-top \
        gate-group gate-group-cases gate-case ci signoff pictures-doc unit-tests

SIGNOFF := signoff

# ---------------------------------------------------------------- design

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

RTL_uft_group := $(call design_files,uft_group)
RTL_uft_top   := $(call design_files,uft_top)

SDC_uft_group := constraints/uft_group_func.sdc constraints/uft_ocv.sdc
SDC_uft_top   := constraints/uft_top_func.sdc constraints/uft_top_crossings.sdc constraints/uft_ocv.sdc

SYNTH_SCRIPTS := tools/synth.tcl tools/tools.mk
EQUIV_SCRIPTS := tools/equiv/job.yaml.in tools/equiv/prepare_netlist.py

# The top is synthesized against fixed budgets of the group's interface,
# taken from release 1.1's slow view, so that its netlist does not move with
# the group's clock tree and hold cells. Placement, repair and sign-off read
# the group's built views. make group-budget GROUP_BUDGET_VIEW=FILE writes
# the table again from another view.
GROUP_BUDGET             := constraints/uft_group_budget.tsv
GROUP_BUDGET_LIB         := $(BUILD)/uft_top/uft_group_budget.lib
GROUP_BUDGET_VIEW        ?=
PLACED_NETLIST_uft_group ?= $(BUILD)/uft_group/3_place.v
PLACED_DEF_uft_group     ?= $(BUILD)/uft_group/3_place.def
PLACED_DEF_uft_top       ?= $(BUILD)/uft_top/3_place.def

# ---------------------------------------------------------------- layout

include flow/layout.mk
include flow/own_checks.mk
include flow/eco.mk
include flow/handoff.mk
include flow/trial.mk

# ---------------------------------------------------------------- stamps

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage is redone for new content and never for a new date.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

FORCE:

# ---------------------------------------------------------------- synthesis

synth: synth-group synth-top
synth-group: $(BUILD)/uft_group/synth.v
synth-top: $(BUILD)/uft_top/synth.v

$(BUILD)/uft_group/synth.inputs: FORCE
	$(call stamp,$(SYNTH_VERSION),$(RTL_uft_group) $(SDC_uft_group) $(SYNTH_SCRIPTS))

$(BUILD)/uft_group/synth.v: $(BUILD)/uft_group/synth.inputs
	$(call synthesize,uft_group,$(BUILD)/uft_group,$(RTL_uft_group),constraints/uft_group_func.sdc,,)

$(BUILD)/uft_top/synth.inputs: $(GROUP_BUDGET_LIB) FORCE
	$(call stamp,$(SYNTH_VERSION),$(RTL_uft_top) $(SDC_uft_top) $(SYNTH_SCRIPTS) $(GROUP_BUDGET_LIB))

$(BUILD)/uft_top/synth.v: $(BUILD)/uft_top/synth.inputs
	$(call synthesize,uft_top,$(BUILD)/uft_top,$(RTL_uft_top),constraints/uft_top_func.sdc,uft_group,$(GROUP_BUDGET_LIB))

$(GROUP_BUDGET_LIB): scripts/group_budget.py $(GROUP_BUDGET)
	@mkdir -p $(@D)
	$(PYTHON) scripts/group_budget.py liberty $(GROUP_BUDGET) -o $@

.PHONY: group-budget
group-budget:
	@test -n "$(GROUP_BUDGET_VIEW)" || { echo "GROUP_BUDGET_VIEW names the group's slow view to take the budgets from"; exit 1; }
	$(PYTHON) scripts/group_budget.py table $(GROUP_BUDGET_VIEW) -o $(GROUP_BUDGET) \
	  --note "the SS view of release 1.1's uft_group (run R19, make views-group at 269298a)"

# ---------------------------------------------------------------- equivalence

equiv-group: $(BUILD)/uft_group/equiv_synth.pass
equiv-group-placed: $(BUILD)/uft_group/equiv_placed.pass
equiv-top: $(BUILD)/uft_top/equiv_synth.pass

$(BUILD)/uft_group/equiv_synth.inputs: $(BUILD)/uft_group/synth.v FORCE
	$(call stamp,$(SYNTH_VERSION) $(EQUIV_VERSION),$< $(RTL_uft_group) $(EQUIV_SCRIPTS))

$(BUILD)/uft_group/equiv_synth.pass: $(BUILD)/uft_group/equiv_synth.inputs
	$(call prove_equivalent,uft_group,$(BUILD)/uft_group/synth.v,$(BUILD)/uft_group/equiv_synth,$(RTL_uft_group),clk,rst_n,,,$(BUILD)/uft_group/synth_stages)
	touch $@

$(BUILD)/uft_group/equiv_placed.inputs: $(PLACED_NETLIST_uft_group) FORCE
	$(call stamp,$(SYNTH_VERSION) $(EQUIV_VERSION),$< $(RTL_uft_group) $(EQUIV_SCRIPTS))

$(BUILD)/uft_group/equiv_placed.pass: $(BUILD)/uft_group/equiv_placed.inputs
	$(call prove_equivalent,uft_group,$(PLACED_NETLIST_uft_group),$(BUILD)/uft_group/equiv_placed,$(RTL_uft_group),clk,rst_n,,,$(BUILD)/uft_group/synth_stages)
	touch $@

$(BUILD)/uft_top/equiv_synth.inputs: $(BUILD)/uft_top/synth.v FORCE
	$(call stamp,$(SYNTH_VERSION) $(EQUIV_VERSION),$< $(RTL_uft_top) $(EQUIV_SCRIPTS))

$(BUILD)/uft_top/equiv_synth.pass: $(BUILD)/uft_top/equiv_synth.inputs
	$(call prove_equivalent,uft_top,$(BUILD)/uft_top/synth.v,$(BUILD)/uft_top/equiv_synth,$(RTL_uft_top),clk hclk,rst_n ahb_hresetn,uft_group,,$(BUILD)/uft_top/synth_stages)
	touch $@

# ---------------------------------------------------------------- model

model:
	$(MAKE) -C model

# ---------------------------------------------------------------- sign-off

# Both levels run even when the first fails, and the target fails if either does.
bench:
	@status=0; \
	$(SIGNOFF) run signoff/uft_group.toml -j $(THREADS) --only lock,design,bench || status=1; \
	$(SIGNOFF) run signoff/uft_top.toml -j $(THREADS) --only lock,design,bench || status=1; \
	exit $$status

# The function checks of CI, each level in a folder of its own.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS    ?= 8

function-group:
	$(SIGNOFF) run signoff/uft_group.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function_group

function-top:
	$(SIGNOFF) run signoff/uft_top.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function_top

# The early run takes the placed DEF of a level where the layout has made
# one, and its synthesized netlist otherwise.
EARLY_uft_group = $(or $(wildcard $(PLACED_DEF_uft_group)),$(BUILD)/uft_group/synth.v)
EARLY_uft_top   = $(or $(wildcard $(PLACED_DEF_uft_top)),$(BUILD)/uft_top/synth.v)

early: early-group early-top

early-group: $(EARLY_uft_group)
	$(SIGNOFF) run signoff/uft_group.toml -j $(THREADS) --early $<

early-top: $(EARLY_uft_top)
	$(SIGNOFF) run signoff/uft_top.toml -j $(THREADS) --early $<

# ---------------------------------------------------------------- placement gate

# The placed group must have no unconstrained endpoint, no constraint that
# matches nothing, only fixed and legal macros, and every supply pin tied.
GATE_ENV = SETTINGS=flow/settings/uft_group.tcl BUILD_ROOT=$(BUILD) BUILD_DIR=$(BUILD)/uft_group THREADS=$(THREADS)

define placement_gate
	@mkdir -p $(dir $(3))
	@env $(GATE_ENV) SDC_FILE=$(2) INPUT_DB=$(1) $(PNR) -exit flow/placement_gate.tcl > $(3) 2>&1 \
	  || { grep -A12 '^FAIL' $(3) || tail -5 $(3); exit 1; }
	@if grep -q 'WARNING STA-[0-9]*\].* not found' $(3); then \
	  grep 'not found' $(3); echo "placement gate: a constraint matches nothing"; exit 1; fi
	@grep '^placement gate' $(3)
endef

gate-group: $(BUILD)/uft_group/3_place.odb
	$(call placement_gate,$<,constraints/uft_group_func.sdc,$(BUILD)/uft_group/reports/placement_gate.log)

# Each bad input must stop the gate: a constraint on a port that does not
# exist, and the database from before the chains are stitched, whose scan
# inputs are still unconstrained endpoints.
gate-group-cases: $(BUILD)/uft_group/3_place.odb $(BUILD)/uft_group/3_1_global.odb
	@if $(MAKE) --no-print-directory gate-case DB=$(BUILD)/uft_group/3_place.odb \
	    SDC=tests/cases/placement_gate_unmatched.sdc LOG=$(BUILD)/gate_cases/unmatched.log > /dev/null 2>&1; then \
	  echo "placement gate passed a constraint that matches nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory gate-case DB=$(BUILD)/uft_group/3_1_global.odb \
	    SDC=constraints/uft_group_func.sdc LOG=$(BUILD)/gate_cases/unstitched.log > /dev/null 2>&1; then \
	  echo "placement gate passed unconstrained endpoints"; exit 1; fi
	@echo "placement gate cases: 2 bad inputs rejected"

gate-case:
	$(call placement_gate,$(DB),$(SDC),$(LOG))

# ---------------------------------------------------------------- sign-off of every level

# Rebuilds both revisions to GDS and their views, then runs the sign-off
# command on each level, then the own checks of both revisions, the ECO's
# frozen macros and grid, its own equivalence proof, and the hand-off. The
# levels run two at a time: each top after its own group, because a top
# judges its level from its group's run. Every step runs even when an earlier
# one fails, and the target fails if any does.
SIGNOFF_LEVEL_JOBS ?= 7
SIGNOFF_AT_ONCE    ?= 2
SIGNOFF_FLAGS      ?= --record
SIGNOFF_CONFIGS    := uft_group uft_group_eco uft_top uft_top_eco

signoff: route-group gds-group views-group route-top gds-top views-top eco
	@mkdir -p $(BUILD)/signoff; rm -f $(BUILD)/signoff/*.status
	@$(MAKE) --no-print-directory -j $(SIGNOFF_AT_ONCE) signoff-levels
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  result=$$(cat $(BUILD)/signoff/$$config.status 2>/dev/null || echo missing); \
	  echo "== $$config: exit $$result"; [ "$$result" = 0 ] || status=1; \
	done; \
	for step in check-floorplan-top check-floorplan-top-cases own-checks own-checks-eco check-eco-frozen check-eco-frozen-cases eco-equiv handoff; do \
	  echo "== $$step"; $(MAKE) --no-print-directory $$step || { status=1; echo "$$step failed"; }; \
	done; \
	exit $$status

# One level's run, with its exit status kept for the target above. It builds
# nothing, so run it through make signoff.
signoff-levels: $(addprefix signoff-level-,$(SIGNOFF_CONFIGS))
signoff-level-uft_top: signoff-level-uft_group
signoff-level-uft_top_eco: signoff-level-uft_group_eco
signoff-level-%:
	@$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_LEVEL_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/$* > $(BUILD)/signoff/$*.log 2>&1; \
	echo $$? > $(BUILD)/signoff/$*.status; tail -n 3 $(BUILD)/signoff/$*.log

.PHONY: signoff-levels

# ---------------------------------------------------------------- unit tests

# The SEC-DED decoder against the model's vectors, which must be current.
unit-tests:
	UNIT_BUILD=$(BUILD)/units bash tests/run_units.sh

# ---------------------------------------------------------------- pictures

# The routed layouts of both revisions and the top strip's congestion at
# global route, drawn for the documents. Each picture is made by the target
# named here, and the congestion map by its own global route of the top's
# placement after the clock tree.
DOC_PICTURES := doc/images/uft_top_final.png doc/images/uft_group_final.png doc/images/uft_group_eco_final.png \
                doc/images/uft_top_strip_congestion.png

define doc_picture
	@mkdir -p $(@D) $(BUILD)/pictures
	SETTINGS=$(1) BUILD_ROOT=$(BUILD) DEF_FILE=$(2) IMAGE_FILE=$@ PICTURE_WIDTH=$(3) \
	  HIDDEN="Nets/Power Nets/Ground" QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
	  > $(BUILD)/pictures/$(notdir $@).log 2>&1 || { tail -n 20 $(BUILD)/pictures/$(notdir $@).log; exit 1; }
endef

doc/images/uft_top_final.png: $(BUILD)/uft_top/6_final.def flow/picture.tcl
	$(call doc_picture,flow/settings/uft_top.tcl,$<,1400)
doc/images/uft_group_final.png: $(BUILD)/uft_group/6_final.def flow/picture.tcl
	$(call doc_picture,flow/settings/uft_group.tcl,$<,600)
doc/images/uft_group_eco_final.png: $(BUILD)/uft_group_eco/6_final.def flow/picture.tcl
	$(call doc_picture,flow/settings/uft_group.tcl,$<,600)

# The whole die, because the column carries the banks' wires as the strip
# carries the rest. The groups show as blocked on every signal layer.
doc/images/uft_top_strip_congestion.png: $(BUILD)/uft_top/4_cts.def flow/congestion_picture.tcl
	@mkdir -p $(@D) $(BUILD)/pictures
	SETTINGS=flow/settings/uft_top.tcl BUILD_ROOT=$(BUILD) DEF_FILE=$< IMAGE_FILE=$@ PICTURE_WIDTH=1400 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -exit flow/congestion_picture.tcl \
	  > $(BUILD)/pictures/$(notdir $@).log 2>&1 || { tail -n 20 $(BUILD)/pictures/$(notdir $@).log; exit 1; }

pictures-doc: $(DOC_PICTURES)

# ---------------------------------------------------------------- CI

CI_STEPS := validate unit-tests function-group function-top synth place-group gate-group gate-group-cases \
            equiv-group-placed check-floorplan-group check-floorplan-cases early-group early-top

ci:
	@bash scripts/run_steps.sh $(CI_STEPS)

validate:
	$(SIGNOFF) validate signoff/uft_group.toml
	$(SIGNOFF) validate signoff/uft_top.toml
	$(SIGNOFF) lock
