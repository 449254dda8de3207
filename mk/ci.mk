# ============================================================================
# ci.mk  Checks run on every landing
# ============================================================================

CI_DIR    := build/ci
CI_CHECKS := model-tests pin-limits mbist-sequence sim-exact bench-slice bench-top xsim slice-gpl floorplan-check \
             vt-share early-slice early-top unit-floorplan eco-configs

# ----------------------------------------------------------------------------
# Lanes and threads
# ----------------------------------------------------------------------------
# The checks run in four lanes of fixed width, 12 threads in all, and every
# tool is held to its lane's threads so that results repeat from run to run.
# The unit's bench and mutants take the longest, and the flow lane is mostly
# single-threaded.
#   bench-top                                             5
#   bench-slice                                           3
#   slice-gpl, top synthesis, then early-top (2) beside
#   unit-floorplan (1)                                    3
#   model-tests, pin-limits, mbist-sequence, sim-exact, xsim,
#   floorplan-check, vt-share, early-slice, eco-configs   1
# The checks after slice-gpl read its database, and early-top and
# unit-floorplan read the top synthesis built on its views.
CI_TOP_BENCH_CORES   := 5
CI_SLICE_BENCH_CORES := 3
CI_FLOW_CORES        := 3
CI_EARLY_CORES       := 2
CI_UNIT_CORES        := 1
CI_SMALL_CORES       := 1

$(CI_DIR)/floorplan-check.result $(CI_DIR)/vt-share.result: $(CI_DIR)/slice-gpl.result
$(CI_DIR)/early-slice.result $(CI_DIR)/top-synth.result: $(CI_DIR)/slice-gpl.result
$(CI_DIR)/early-top.result $(CI_DIR)/unit-floorplan.result: $(CI_DIR)/top-synth.result

# One lane's checks follow each other
$(CI_DIR)/pin-limits.result: | $(CI_DIR)/model-tests.result
$(CI_DIR)/mbist-sequence.result: | $(CI_DIR)/pin-limits.result
$(CI_DIR)/sim-exact.result: | $(CI_DIR)/mbist-sequence.result
$(CI_DIR)/xsim.result: | $(CI_DIR)/sim-exact.result
$(CI_DIR)/floorplan-check.result: | $(CI_DIR)/xsim.result
$(CI_DIR)/vt-share.result: | $(CI_DIR)/floorplan-check.result
$(CI_DIR)/early-slice.result: | $(CI_DIR)/vt-share.result
$(CI_DIR)/eco-configs.result: | $(CI_DIR)/early-slice.result

# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------
# Every check runs even when another failed, and one whose input failed is
# counted as failed. The summary line counts the checks.
.PHONY: ci ci-checks
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@date +%s > $(CI_DIR)/start
	@$(MAKE) --no-print-directory -O -j $(words $(CI_CHECKS) top-synth) ci-checks || true
	@total=$$(( $$(date +%s) - $$(cat $(CI_DIR)/start) )); passed=0; failed=0; \
	 for check in $(CI_CHECKS); do \
	   result=$$(cat $(CI_DIR)/$$check.result 2>/dev/null || echo "fail, no result"); \
	   case "$$result" in pass*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	   printf '%-16s %s\n' $$check "$$result"; \
	 done; \
	 echo "CI wall time $$(( total / 60 )) min $$(( total % 60 )) s"; \
	 echo "$$passed passed, $$failed failed"; \
	 test $$failed -eq 0

ci-checks: $(addprefix $(CI_DIR)/,$(addsuffix .result,$(CI_CHECKS)))

# Result line: pass or fail, the seconds from the start of CI to its end and
# its own seconds
$(CI_DIR)/%.result:
	@needs="$(patsubst $(CI_DIR)/%.result,%,$(filter $(CI_DIR)/%.result,$^))"; \
	 for need in $$needs; do \
	   if ! grep -q '^pass' $(CI_DIR)/$$need.result; then \
	     echo "fail, not run: $$need failed" > $@; echo "FAIL $* (not run: $$need failed)"; exit 0; \
	   fi; \
	 done; \
	 begin=$$(date +%s); \
	 if $(MAKE) --no-print-directory -j1 ci-step-$* > $(CI_DIR)/$*.log 2>&1; then status=pass; else status=fail; fi; \
	 end=$$(date +%s); \
	 echo "$$status, ended at $$(( end - $$(cat $(CI_DIR)/start) )) s, took $$(( end - begin )) s" > $@; \
	 echo "$$(echo $$status | tr a-z A-Z) $* ($$(( end - begin )) s)"; \
	 if [ $$status = fail ]; then tail -40 $(CI_DIR)/$*.log; fi

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
CI_SLICE_GPL    = $(SLICE_RESULTS)/3_3_place_gp.odb
CI_VIEWS        = SLICE_VIEW_STAGE=3_3_place_gp
CI_CASES        = $(FLOW_WORK)/cases

.PHONY: $(addprefix ci-step-,$(CI_CHECKS) top-synth)
ci-step-model-tests:
	python3 -m pytest -q model
	$(MAKE) --no-print-directory -f mk/flow.mk drc-markers-test

ci-step-pin-limits:
	$(MAKE) --no-print-directory pin-limits-test

ci-step-mbist-sequence:
	$(MAKE) --no-print-directory mbist-sequence mbist-sequence-test

ci-step-sim-exact:
	$(MAKE) --no-print-directory sim-exact-test

ci-step-bench-slice:
	signoff run signoff/tcu_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_SLICE_BENCH_CORES) --out build/signoff/ci_bench_slice

ci-step-bench-top:
	signoff run signoff/tcu.toml --only lock,design,bench,coverage,mutants -j $(CI_TOP_BENCH_CORES) --out build/signoff/ci_bench_top

ci-step-xsim:
	$(MAKE) --no-print-directory xsim

ci-step-slice-gpl:
	$(MAKE) --no-print-directory slice-gpl FLOW_CORES=$(CI_FLOW_CORES)

# The placed slice against its floorplan, the rejection of a copy with
# SRAM A turned and rst_n on the south edge, on exactly those two checks, and
# the outline script's stop below its die-area bound
ci-step-floorplan-check:
	python3 scripts/check_floorplan.py --level tcu_slice --odb $(CI_SLICE_GPL) \
	    --synth $(SLICE_RESULTS)/1_synth.odb --config flow/tcu_slice/config.mk
	mkdir -p $(CI_CASES)
	GOOD_ODB=$(CI_SLICE_GPL) BAD_ODB=$(CI_CASES)/bad_slice.odb \
	    openroad -no_init -threads $(CI_SMALL_CORES) -exit tests/cases/floorplan_bad_slice.tcl > $(CI_CASES)/bad_slice.log 2>&1
	! python3 scripts/check_floorplan.py --level tcu_slice --odb $(CI_CASES)/bad_slice.odb \
	    --synth $(SLICE_RESULTS)/1_synth.odb --config flow/tcu_slice/config.mk > $(CI_CASES)/bad_slice_check.log 2>&1
	test "$$(grep -c '^FAIL' $(CI_CASES)/bad_slice_check.log)" = 2
	grep -q '^FAIL u_sram_a orientation' $(CI_CASES)/bad_slice_check.log
	grep -q '^FAIL signal pin side' $(CI_CASES)/bad_slice_check.log
	@echo "floorplan check rejects the bad slice: PASS"
	$(MAKE) --no-print-directory outline-test FLOW_CORES=$(CI_SMALL_CORES)

ci-step-vt-share:
	$(MAKE) --no-print-directory vt-share vt-share-test

# The leakage ECO's configurations read, their lock compared where a lock
# exists, and their design files judged
ci-step-eco-configs:
	signoff validate signoff/tcu_slice_eco.toml
	signoff validate signoff/tcu_eco.toml
	signoff run signoff/tcu_slice_eco.toml --only lock,design -j $(CI_SMALL_CORES) --out build/signoff/ci_eco_slice
	signoff run signoff/tcu_eco.toml --only lock,design -j $(CI_SMALL_CORES) --out build/signoff/ci_eco_top

ci-step-early-slice:
	signoff run signoff/tcu_slice.toml --early $(CI_SLICE_GPL) -j $(CI_SMALL_CORES)

# Views of the placed slice, then the top's synthesis on them
ci-step-top-synth:
	$(MAKE) --no-print-directory top-synth $(CI_VIEWS) FLOW_CORES=$(CI_FLOW_CORES)

ci-step-early-top:
	signoff run signoff/tcu.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(CI_EARLY_CORES)

# The unit through pin placement, the first database with every pin placed,
# then its floorplan check and the check's rejection of a faulty copy
ci-step-unit-floorplan: FLOW_CORES = $(CI_UNIT_CORES)
ci-step-unit-floorplan:
	$(TOP_ORFS) $(TOP_RESULTS)/3_2_place_iop.odb
	$(MAKE) --no-print-directory unit-floorplan-check unit-floorplan-check-test \
	    UNIT_FLOORPLAN_ODB=$(TOP_RESULTS)/3_2_place_iop.odb FLOW_CORES=$(CI_UNIT_CORES)
