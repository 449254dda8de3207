# ============================================================================
# sim.mk  Testbench runs with Verilator and the four-state reset check
# ============================================================================

SIM_DIR      := build/sim
SIM_RUNS     := workload conflict evict sweep reset apb tap cases
SIM_PERIOD   := 1.176
SIM_JOBS     := 4
RTL_PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
RTL_SOURCES  := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
TB_SOURCES   := tb/tcu_tb_pkg.sv tb/fakeram_256x128.sv tb/tcu_tb.sv
SIM_CELLS    := tb/kit_cells.sv

# Verilator options as the sign-off bench build uses them
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
                   --x-initial unique --x-assign unique -O1 --top-module tcu_tb \
                   --Mdir $(SIM_DIR)/obj -o tcu_tb -j $(SIM_JOBS)

.PHONY: sim sim-build sim-expected xsim

sim-expected:
	python3 model/gen_expected.py --check

$(SIM_DIR)/obj/tcu_tb: $(RTL_SOURCES) $(TB_SOURCES) $(SIM_CELLS)
	mkdir -p $(SIM_DIR)
	verilator $(VERILATOR_FLAGS) $(SIM_CELLS) $(RTL_SOURCES) $(TB_SOURCES) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -30 $(SIM_DIR)/build.log; exit 1; }

sim-build: $(SIM_DIR)/obj/tcu_tb

# Every run goes in parallel; a run passes only when its last line is BENCH PASS
sim: sim-expected sim-build
	@rm -f $(SIM_DIR)/*.log.run
	@for run in $(SIM_RUNS); do \
	  ( start=$$(date +%s.%N); \
	    $(SIM_DIR)/obj/tcu_tb +verilator+seed+1 +test=$$run +period_ns=$(SIM_PERIOD) \
	      > $(SIM_DIR)/run.$$run.log 2>&1; \
	    end=$$(date +%s.%N); \
	    echo "$$run $$(echo "$$end - $$start" | bc)" > $(SIM_DIR)/$$run.log.run ) & \
	done; wait
	@status=0; for run in $(SIM_RUNS); do \
	  last=$$(grep -v '^- \|^FIGURE\|^\s*$$' $(SIM_DIR)/run.$$run.log | tail -1); \
	  seconds=$$(cut -d' ' -f2 $(SIM_DIR)/$$run.log.run); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(SIM_DIR)/run.$$run.log; then \
	    printf "%-9s PASS %6.1f s\n" $$run $$seconds; \
	  else \
	    printf "%-9s FAIL %6.1f s  %s\n" $$run $$seconds "$$(grep -m1 ERROR $(SIM_DIR)/run.$$run.log)"; \
	    status=1; \
	  fi; \
	  grep '^FIGURE' $(SIM_DIR)/run.$$run.log || true; \
	done; exit $$status

xsim:
	$(MAKE) -C tests/reset_x ROOT=$(CURDIR) OUT=$(CURDIR)/$(SIM_DIR)/reset_x
