# ============================================================================
# formal.mk  Formal proofs of the stuck wipe term
# ============================================================================

FORMAL_DIR     := build/formal
FORMAL_TIMEOUT ?= 600
FORMAL_SBY     := tests/formal/wipe.sby
FORMAL_RUN      = timeout $(FORMAL_TIMEOUT) sby -f -j 1 --prefix $(FORMAL_DIR)/wipe $(FORMAL_SBY)

.PHONY: prove-wipe prove-wipe-test

# ----------------------------------------------------------------------------
# Copies of the RTL with one line changed
# ----------------------------------------------------------------------------
# $(call formal_copy,source,copy,sed script)
# The copy must differ from its source in exactly one line, so that a moved
# or edited source line stops the proof instead of proving the RTL itself.
define formal_copy
mkdir -p $(FORMAL_DIR)
sed "$(3)" $(1) > $(2).tmp
diff $(1) $(2).tmp > $(2).diff; test $$? = 1
test "$$(grep -c '^[<>]' $(2).diff)" = 2
grep -qE '^[0-9]+c[0-9]+$$' $(2).diff
mv $(2).tmp $(2)
endef

$(FORMAL_DIR)/signature_array_stuck.sv: rtl/signature_array.sv
	$(call formal_copy,$<,$@,90s/!wipe\[t\]/1'b1/)

$(FORMAL_DIR)/signature_array_inverted.sv: rtl/signature_array.sv
	$(call formal_copy,$<,$@,90s/!wipe\[t\]/wipe[t]/)

$(FORMAL_DIR)/thread_state_early_begin.sv: rtl/thread_state.sv
	$(call formal_copy,$<,$@,122s/ && !held_active;/;/)

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# Each task runs in its own sby call, because sby with -j 1 stalls when a
# task ends early beside another one. A proof passes only on PASS, so an
# undecided or timed-out proof fails the target.
prove-wipe: $(FORMAL_DIR)/signature_array_stuck.sv
	for task in slice unit; do \
	  $(FORMAL_RUN) $$task > $(FORMAL_DIR)/$$task.log 2>&1; \
	  grep -q '^PASS ' $(FORMAL_DIR)/wipe_$$task/status || { tail -5 $(FORMAL_DIR)/$$task.log; exit 1; }; \
	  echo "wipe proof $$task: PASS"; \
	done

# Both bad copies must fail with a counterexample
prove-wipe-test: $(FORMAL_DIR)/signature_array_inverted.sv $(FORMAL_DIR)/thread_state_early_begin.sv
	for task in slice_observable unit_early_begin; do \
	  $(FORMAL_RUN) $$task > $(FORMAL_DIR)/$$task.log 2>&1; \
	  grep -q '^FAIL ' $(FORMAL_DIR)/wipe_$$task/status || { tail -5 $(FORMAL_DIR)/$$task.log; exit 1; }; \
	  test -s $(FORMAL_DIR)/wipe_$$task/engine_0/trace.vcd || exit 1; \
	  echo "wipe proof $$task fails as it must: PASS"; \
	done
