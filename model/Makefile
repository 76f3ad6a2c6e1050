# ----------------------------------------------------------------------------
# Makefile : model checks of the handshake and the maintenance engine
# ----------------------------------------------------------------------------

BUILD   ?= $(abspath $(CURDIR)/../build/model)
RUMUR   ?= rumur
THREADS ?= 4
LIMIT   ?= 300

MODELS  := handshake maint
MUTANTS := handshake_unordered handshake_short_core_reset \
           handshake_short_fabric_reset maint_double_free maint_refresh_bound \
           maint_learn_bound maint_sweep_bound maint_learn_beside_static \
           maint_sweep_second_visit maint_write_if_other_key

.PHONY: all mutants clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

mutants: $(MUTANTS:%=$(BUILD)/mutant_%.log)

$(BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# verifiers
# ----------------------------------------------------------------------------

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on a failed property or an unreached cover.
$(BUILD)/%.log: $(BUILD)/%.verifier
	timeout $(LIMIT) $< > $@.part 2>&1 || { tail -n 60 $@.part; exit 1; }
	mv $@.part $@
	grep -E "states, .* rules fired" $@

# ----------------------------------------------------------------------------
# mutants, each of which must fail
# ----------------------------------------------------------------------------

define mutant
$(BUILD)/mutant_$(1).m: $(2).m | $(BUILD)
	sed -e '$(3)' $$< > $$@
	! cmp -s $$< $$@
endef

$(eval $(call mutant,handshake_unordered,handshake,s/^  UNORDERED   : 0;/  UNORDERED   : 1;/))
$(eval $(call mutant,handshake_short_core_reset,handshake,s/^  core_reset & core_status_flight = 0 & acknowledge_flight = 0$$$$/  core_reset/))
$(eval $(call mutant,handshake_short_fabric_reset,handshake,s/^  fabric_reset & fabric_status_flight = 0 & request_flight = 0$$$$/  fabric_reset/))
$(eval $(call mutant,maint_double_free,maint,s/return readable(w) & !w.valid;/return readable(w) \& (!w.valid | w.half = 1);/))
$(eval $(call mutant,maint_refresh_bound,maint,s/^  REFRESH_BOUND : 3;/  REFRESH_BOUND : 2;/))
$(eval $(call mutant,maint_learn_bound,maint,s/^  LEARN_BOUND   : 3;/  LEARN_BOUND   : 2;/))
$(eval $(call mutant,maint_sweep_bound,maint,s/^  SWEEP_BOUND   : 3;/  SWEEP_BOUND   : 2;/))
$(eval $(call mutant,maint_learn_beside_static,maint,s/if static_found | i != first then/if i != first then/))
$(eval $(call mutant,maint_sweep_second_visit,maint,s/^          w.aged := true;/          make_invalid(w);/))
$(eval $(call mutant,maint_write_if_other_key,maint,s/return readable(old) & (!old.valid | (old.key = k & old.half = half));/return readable(old);/))

$(BUILD)/mutant_%.log: $(BUILD)/mutant_%.verifier
	if timeout $(LIMIT) $< > $@.part 2>&1; then echo "mutant $* passed"; exit 1; fi
	grep -m 1 -A 2 "error trace for the error" $@.part | tail -n 1
	mv $@.part $@

clean:
	rm -rf $(BUILD)
