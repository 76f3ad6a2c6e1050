# ----------------------------------------------------------------------------
# tools.mk : tool names, libraries and command lines
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- tools

SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQUIV   ?= eqcheck
# Every stage records its thread count, because placement and routing can
# differ with it, so the default is the count that the recorded runs used.
THREADS ?= 8
BUILD   ?= build

empty :=
space := $(empty) $(empty)
comma := ,

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# ---------------------------------------------------------------- libraries

# The platform of the flow scripts, where the machine does not set it.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Slow corner, all three thresholds, RVT first: the first library read sets
# the time unit. The SRAM views are typical only and come last.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,RVT LVT SLVT,\
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# ---------------------------------------------------------------- synthesis

# $(call synthesize,TOP,FOLDER,FILES,SDC,BLACKBOXES,BLOCK_LIBS)
define synthesize
	@mkdir -p $(2)
	@echo "synthesis of $(1) into $(2)"
	@SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_LIBS='$(CELL_LIBS) $(6) $(MACRO_LIBS)' \
	SYNTH_THREADS='$(THREADS)' \
	$(SYNTH) tools/synth.tcl > $(2)/synth.log 2>&1 \
	    || { tail -20 $(2)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|FLOW-042\|PROOF-001' $(2)/synth.log
	@tail -1 $(2)/synth_vt.txt
endef

# ---------------------------------------------------------------- equivalence

# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real folder with its inputs in in/ below it. Only exit 0
# counts as a proof: 2 is no answer and can hide a real fault.
#
# $(call prove_equivalent,TOP,NETLIST,FOLDER,FILES,CLOCKS,RESETS,BLACKBOXES,BLOCK_LIBS,STAGES)
define prove_equivalent
	@rm -rf $(3)
	@mkdir -p $(3)/in
	@echo "equivalence of $(2) with the RTL of $(1) in $(3)"
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(CELL_LIBS) $(8) $(MACRO_LIBS)) \
	    $(addprefix --blackbox ,$(7)) --remove-port scan_out \
	    --findings $(3)/in/ref.findings -o $(3)/in/ref.v $(4) > $(3)/ref.log 2>&1 \
	    || { tail -20 $(3)/ref.log; exit 1; }
	@python3 tools/equiv/prepare_netlist.py $(2) $(3)/in/net.v --top $(1) --remove-port scan_out
	@if [ -d '$(9)' ]; then cp -r $(9) $(3)/in/stages; else mkdir $(3)/in/stages; fi
	@sed -e "s|@TOP@|$(1)|g" \
	    -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach lib,$(CELL_LIBS) $(8) $(MACRO_LIBS),'$(lib)'))|" \
	    -e "s|@CLOCKS@|$(subst $(space),$(comma)$(space),$(5))|" \
	    -e "s|@RESETS@|$(subst ~, ,$(subst $(space),$(comma)$(space),$(addsuffix :~0,$(6))))|" \
	    -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@CONTROL@|$(if $(word 2,$(5)),off,on)|" \
	    tools/equiv/job.yaml.in > $(3)/job.yaml
	@cd "$$(readlink -f $(3))" && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	    status=$$?; grep -h 'Verdict' equiv.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, see $(3)/equiv.log"; exit 1; fi
endef
