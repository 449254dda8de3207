# ============================================================================
# ci.mk  Checks run on every landing
# ============================================================================

CI_DIR    := build/ci
CI_CHECKS := model-tests bench-slice bench-top xsim slice-gpl floorplan-check vt-share early-slice early-top

.PHONY: ci $(addprefix ci-step-,$(CI_CHECKS))

# Each check runs even when an earlier one failed; the summary line counts them
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.result
	@for check in $(CI_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory ci-step-$$check > $(CI_DIR)/$$check.log 2>&1; then \
	    echo pass > $(CI_DIR)/$$check.result; echo "PASS $$check"; \
	  else \
	    echo fail > $(CI_DIR)/$$check.result; echo "FAIL $$check"; tail -40 $(CI_DIR)/$$check.log; \
	  fi; \
	done
	@passed=$$(grep -l pass $(CI_DIR)/*.result | wc -l); \
	 failed=$$(grep -l fail $(CI_DIR)/*.result | wc -l); \
	 echo "$$passed passed, $$failed failed"; \
	 test $$failed -eq 0

ci-step-model-tests:
	python3 -m pytest -q model

ci-step-bench-slice:
	signoff run signoff/tcu_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench_slice

ci-step-bench-top:
	signoff run signoff/tcu.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench_top

ci-step-xsim:
	$(MAKE) --no-print-directory xsim

ci-step-slice-gpl:
	$(MAKE) --no-print-directory ci-slice-gpl

ci-step-floorplan-check:
	$(MAKE) --no-print-directory ci-floorplan-check

ci-step-early-slice:
	$(MAKE) --no-print-directory ci-early-slice

ci-step-early-top:
	$(MAKE) --no-print-directory ci-early-top

ci-step-vt-share:
	$(MAKE) --no-print-directory vt-share vt-share-test
