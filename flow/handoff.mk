# ----------------------------------------------------------------------------
# handoff.mk : hand-off views of the base and ECO revisions
# ----------------------------------------------------------------------------

HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS FF
HANDOFF_SDC     := $(wildcard constraints/*.sdc)
HANDOFF_CONFIGS := $(wildcard signoff/*.toml)
# The timing sessions run beside the layouts, so they take fewer threads
# than a layout stage. Layout stamps never see this count.
HANDOFF_THREADS ?= 4

# ---------------------------------------------------------------- sources

# Parasitics at every corner that sign-off times (SS, TT, FF); the timing
# reports are at the two corners that bound it.
handoff_spef      = $(foreach corner,$(LAYOUT_CORNERS),6_final_$(corner).spef=$(1)/6_final_$(corner).spef)
handoff_abstracts = uft_group.lef=$(1)/uft_group.lef $(foreach corner,$(LAYOUT_CORNERS),uft_group_$(corner).lib=$(1)/uft_group_$(corner).lib)

HANDOFF_COPIES_base_uft_group := 6_final.gds=$(BUILD)/uft_group/6_final.gds 6_final.v=$(BUILD)/uft_group/6_final.v \
                                 $(call handoff_spef,$(BUILD)/uft_group) $(call handoff_abstracts,$(BUILD)/uft_group)
HANDOFF_COPIES_base_uft_top   := 6_final.gds=$(BUILD)/uft_top/6_final.gds 6_final.v=$(BUILD)/uft_top/6_final.v \
                                 uft_group.v=$(BUILD)/uft_group/6_final.v $(call handoff_spef,$(BUILD)/uft_top)
HANDOFF_COPIES_eco_uft_group  := 6_final.gds=$(ECO_GROUP_DIR)/6_final.gds 6_final.v=$(ECO_GROUP_DIR)/6_final.v \
                                 $(call handoff_spef,$(ECO_GROUP_DIR)) $(call handoff_abstracts,$(ECO_GROUP_DIR))
# The ECO leaves the top's own layout as it is, so only the top's GDS and
# the group inside it are new.
HANDOFF_COPIES_eco_uft_top    := 6_final.gds=$(ECO_TOP_DIR)/6_final.gds 6_final.v=$(BUILD)/uft_top/6_final.v \
                                 uft_group.v=$(ECO_GROUP_DIR)/6_final.v $(call handoff_spef,$(BUILD)/uft_top)

# ---------------------------------------------------------------- one level

# $(1) revision, $(2) level, $(3) sign-off name, $(4) netlist and parasitics
# folder, $(5) final DEF, $(6) flow's pin plan, $(7) group views of a top
define handoff_level

HANDOFF_FILES_$(1)_$(2) := $$(foreach copy,$$(HANDOFF_COPIES_$(1)_$(2)),$(HANDOFF)/$(1)/$(2)/$$(firstword $$(subst =, ,$$(copy)))) \
                           $$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/timing/$$(mode)_$$(corner).rpt)) \
                           $(HANDOFF_WORK)/$(1)/$(2)/sdc.sources $(HANDOFF)/$(1)/$(2)/pin_order.txt $(HANDOFF)/$(1)/$(2)/power.txt

$$(foreach copy,$$(HANDOFF_COPIES_$(1)_$(2)),$$(eval $$(call handoff_copy,$(HANDOFF)/$(1)/$(2)/$$(firstword $$(subst =, ,$$(copy))),$$(lastword $$(subst =, ,$$(copy))))))

$(HANDOFF_WORK)/$(1)/$(2)/sdc.sources: scripts/handoff_config.py $(HANDOFF_CONFIGS) $(HANDOFF_SDC)
	@mkdir -p $$(@D)
	$(PYTHON) scripts/handoff_config.py sources signoff/$(3).toml --copy-to $(HANDOFF)/$(1)/$(2)/sdc --output $$@

$(HANDOFF_WORK)/$(1)/$(2)/mode_%.tcl: scripts/handoff_config.py $(HANDOFF_CONFIGS)
	@mkdir -p $$(@D)
	$(PYTHON) scripts/handoff_config.py mode signoff/$(3).toml --mode $$* --output $$@

$$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(HANDOFF_CORNERS),$$(eval $$(call handoff_timing,$(1),$(2),$(4),$(7),$$(mode),$$(corner)))))

$(HANDOFF)/$(1)/$(2)/pin_order.txt: scripts/handoff_pins.py $(5) $(6)
	@mkdir -p $$(@D)
	$(PYTHON) scripts/handoff_pins.py --def $(5) --design $(2) --settings flow/settings/$(2).tcl --plan $(6) --output $$@

# The figures come from the level's own sign-off run, which must exist.
$(HANDOFF)/$(1)/$(2)/power.txt: scripts/handoff_power.py $(wildcard $(BUILD)/signoff/$(3)/report.json)
	@mkdir -p $$(@D)
	$(PYTHON) scripts/handoff_power.py --run $(BUILD)/signoff/$(3) --config signoff/$(3).toml --output $$@

endef

# One corner a session. $(1) revision, $(2) level, $(3) netlist and
# parasitics folder, $(4) group views of a top, $(5) mode, $(6) corner
define handoff_timing
$(HANDOFF)/$(1)/$(2)/timing/$(5)_$(6).rpt: scripts/handoff_timing.tcl $(HANDOFF_WORK)/$(1)/$(2)/mode_$(5).tcl \
    $(3)/6_final.v $(3)/6_final_$(6).spef $(if $(4),$(4)/uft_group_$(6).lib) $(HANDOFF_SDC)
	@mkdir -p $$(@D)
	env SETTINGS=flow/settings/$(2).tcl BUILD_ROOT=$(BUILD) THREADS=$(HANDOFF_THREADS) MODE=$(5) CORNER=$(6) \
	  NETLIST=$(3)/6_final.v SPEF=$(3)/6_final_$(6).spef MODE_FILE=$(HANDOFF_WORK)/$(1)/$(2)/mode_$(5).tcl \
	  $(if $(4),BLOCK_LIBS=$(4)/uft_group_@CORNER@.lib CROSSINGS=constraints/uft_top_crossings.sdc) REPORT=$$@ \
	  $(PNR) -exit scripts/handoff_timing.tcl > $(HANDOFF_WORK)/$(1)/$(2)/timing_$(5)_$(6).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/$(1)/$(2)/timing_$(5)_$(6).log; exit 1; }
endef

# $(1) copy, $(2) source
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# ---------------------------------------------------------------- levels

$(eval $(call handoff_level,base,uft_group,uft_group,$(BUILD)/uft_group,$(BUILD)/uft_group/6_final.def,$(BUILD)/uft_group/pin_order.txt,))
$(eval $(call handoff_level,base,uft_top,uft_top,$(BUILD)/uft_top,$(BUILD)/uft_top/6_final.def,$(BUILD)/uft_top/pin_order.txt,$(BUILD)/uft_group))
$(eval $(call handoff_level,eco,uft_group,uft_group_eco,$(ECO_GROUP_DIR),$(ECO_GROUP_DIR)/6_final.def,$(BUILD)/uft_group/pin_order.txt,))
$(eval $(call handoff_level,eco,uft_top,uft_top_eco,$(BUILD)/uft_top,$(ECO_TOP_DIR)/6_final.def,$(BUILD)/uft_top/pin_order.txt,$(ECO_GROUP_DIR)))

# ---------------------------------------------------------------- revisions

# $(1) revision, $(2) sign-off name of the group, $(3) of the top, $(4) further
# files of the revision
define handoff_manifest
$(HANDOFF)/$(1)/MANIFEST.txt: scripts/handoff_manifest.py $(HANDOFF_FILES_$(1)_uft_group) $(HANDOFF_FILES_$(1)_uft_top) $(4)
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF)/$(1) --revision $(1) \
	  --run uft_group=$(BUILD)/signoff/$(2) --run uft_top=$(BUILD)/signoff/$(3) \
	  $$(addprefix --source uft_group/,$(HANDOFF_COPIES_$(1)_uft_group)) \
	  $$(addprefix --source uft_top/,$(HANDOFF_COPIES_$(1)_uft_top)) \
	  --source-file uft_group=$(HANDOFF_WORK)/$(1)/uft_group/sdc.sources --source-file uft_top=$(HANDOFF_WORK)/$(1)/uft_top/sdc.sources \
	  --output $$@
endef

$(eval $(call handoff_manifest,base,uft_group,uft_top,))
$(eval $(call handoff_manifest,eco,uft_group_eco,uft_top_eco,$(HANDOFF)/eco/DIFFERENCES.txt))

$(HANDOFF)/eco/DIFFERENCES.txt: scripts/handoff_differences.py $(foreach revision,base eco,$(HANDOFF_FILES_$(revision)_uft_group) $(HANDOFF_FILES_$(revision)_uft_top))
	$(PYTHON) scripts/handoff_differences.py --base $(HANDOFF)/base --eco $(HANDOFF)/eco --output $@

# ---------------------------------------------------------------- targets

.PHONY: handoff handoff-base handoff-eco

handoff-base: $(HANDOFF)/base/MANIFEST.txt
handoff-eco:  $(HANDOFF)/eco/MANIFEST.txt
handoff:      handoff-base handoff-eco
