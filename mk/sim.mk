# ============================================================================
# sim.mk  Testbench runs with Verilator and the four-state reset check
# ============================================================================

SIM_DIR      := build/sim
SIM_RUNS     := workload throughput conflict evict sweep reset apb tap cases \
                tap_start_reset power_up sweep_throughput
SIM_PERIOD   := 1.176
SIM_JOBS     := 4
SIM_PARALLEL := 8
RTL_PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
RTL_SOURCES  := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
TB_SOURCES   := tb/tcu_tb_pkg.sv tb/fakeram_256x128.sv tb/tcu_tb.sv
SIM_CELLS    := tb/kit_cells.sv

# Verilator options as the sign-off bench build uses them
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
                   --x-initial unique --x-assign unique -O1 --top-module tcu_tb \
                   --Mdir $(SIM_DIR)/obj -o tcu_tb -j $(SIM_JOBS)

.PHONY: sim sim-build sim-expected sim-exact-test xsim

sim-expected:
	python3 model/gen_expected.py --check

$(SIM_DIR)/obj/tcu_tb: $(RTL_SOURCES) $(TB_SOURCES) $(SIM_CELLS)
	mkdir -p $(SIM_DIR)
	verilator $(VERILATOR_FLAGS) $(SIM_CELLS) $(RTL_SOURCES) $(TB_SOURCES) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -30 $(SIM_DIR)/build.log; exit 1; }

sim-build: $(SIM_DIR)/obj/tcu_tb

# SIM_PARALLEL runs go at once; a run passes only when its last line is BENCH PASS
sim: sim-expected sim-build
	@rm -f $(SIM_DIR)/*.log.run
	@printf '%s\n' $(SIM_RUNS) | xargs -P $(SIM_PARALLEL) -I RUN sh -c '\
	  start=$$(date +%s.%N); \
	  $(SIM_DIR)/obj/tcu_tb +verilator+seed+1 +test=RUN +period_ns=$(SIM_PERIOD) \
	    > $(SIM_DIR)/run.RUN.log 2>&1; \
	  end=$$(date +%s.%N); \
	  echo "RUN $$(echo "$$end - $$start" | bc)" > $(SIM_DIR)/RUN.log.run'
	@status=0; for run in $(SIM_RUNS); do \
	  last=$$(grep -v '^- \|^FIGURE\|^\s*$$' $(SIM_DIR)/run.$$run.log | tail -1); \
	  seconds=$$(cut -d' ' -f2 $(SIM_DIR)/$$run.log.run); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(SIM_DIR)/run.$$run.log; then \
	    printf "%-10s PASS %6.1f s\n" $$run $$seconds; \
	  else \
	    printf "%-10s FAIL %6.1f s  %s\n" $$run $$seconds "$$(grep -m1 ERROR $(SIM_DIR)/run.$$run.log)"; \
	    status=1; \
	  fi; \
	  grep '^FIGURE\|^STREAM' $(SIM_DIR)/run.$$run.log || true; \
	done; exit $$status

# tests/cases/stream_bad.hex holds one wrong word for each output that a stream
# compares, cycles left open around a rise of txn_busy, an access that cannot
# conflict expected to abort, and two accesses to one slice in one cycle. The
# run must fail on each of them.
STREAM_BAD_LOG    := $(SIM_DIR)/cases/stream_bad.log
STREAM_BAD_ERRORS := 'stream cycle [0-9]*: txn_busy [0-9a-f]*, expected' \
                     'stream cycle [0-9]*: txn_busy [0-9a-f]* rose in bits' \
                     'stream cycle [0-9]*: probe response valid 1 conflict 0, expected 1 1' \
                     'stream cycle [0-9]*: abort_vector ' \
                     'stream cycle [0-9]*: abort_cause ' \
                     'stream cycle [0-9]*: txn_promoted ' \
                     'steps [0-9]* to [0-9]*: aborts 00 cause 0000 responses , expected aborts 04 cause 0020' \
                     'stream cycle [0-9]*: the [a-z0-9 ]* was not taken'

sim-exact-test: sim-expected sim-build
	@mkdir -p $(SIM_DIR)/cases
	$(SIM_DIR)/obj/tcu_tb +verilator+seed+1 +test=stream_bad +period_ns=$(SIM_PERIOD) \
	  > $(STREAM_BAD_LOG) 2>&1 || true
	grep -q '^BENCH FAIL' $(STREAM_BAD_LOG)
	grep -q '^played [0-9]* steps of tests/cases/stream_bad.hex' $(STREAM_BAD_LOG)
	@for error in $(STREAM_BAD_ERRORS); do \
	  grep -q "^ERROR cycle [0-9]*: $$error" $(STREAM_BAD_LOG) \
	    || { echo "sim-exact-test: not rejected: $$error"; exit 1; }; \
	done
	@echo "sim-exact-test: wrong stream and group expectations rejected: PASS"

xsim:
	$(MAKE) -C tests/reset_x ROOT=$(CURDIR) OUT=$(CURDIR)/$(SIM_DIR)/reset_x
