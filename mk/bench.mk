# ============================================================================
# bench.mk  One bench run repeated from random power-up states
# ============================================================================

BENCH_RUN    ?= power_up
BENCH_STARTS ?= 100

.PHONY: bench-starts

# Seeds 1 to BENCH_STARTS fill every flop and variable with random bits, and
# one more start fills them with ones. Sign-off's netlist runs start the same
# way, so a run that needs a known power-up state fails here first.
bench-starts: sim-build
	@mkdir -p $(SIM_DIR)/starts
	@failed=0; for start in $$(seq 1 $(BENCH_STARTS)) ones; do \
	  if [ $$start = ones ]; then fill="+verilator+rand+reset+1"; \
	  else fill="+verilator+rand+reset+2 +verilator+seed+$$start"; fi; \
	  log=$(SIM_DIR)/starts/$(BENCH_RUN).$$start.log; \
	  $(SIM_DIR)/obj/tcu_tb $$fill +test=$(BENCH_RUN) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- \|^\s*$$' $$log | tail -1); \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	    failed=$$((failed + 1)); \
	    echo "start $$start: $$(grep -m1 '^ERROR\|^BENCH FAIL' $$log)"; \
	  fi; \
	done; \
	echo "$(BENCH_RUN): $$failed of $$(($(BENCH_STARTS) + 1)) starts failed"; \
	test $$failed = 0
