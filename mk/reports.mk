# ============================================================================
# reports.mk  Flat timing, clock boundaries and idle power
# ============================================================================

REPORT_DIR         ?= build/reports
REPORT_STAGE       ?= 6_final
REPORT_VARIANT     ?= base
REPORT_CORES       ?= 3
REPORT_TIMEOUT     ?= 7200
REPORT_SLICE_ODB   ?= build/flow/tcu_slice/results/asap7/tcu_slice/$(REPORT_VARIANT)/$(REPORT_STAGE).odb
REPORT_TOP_ODB     ?= build/flow/tcu/results/asap7/tcu/$(REPORT_VARIANT)/$(REPORT_STAGE).odb
REPORT_SLICE_LIB   ?= build/flow/tcu_slice/views/$(REPORT_VARIANT)/tcu_slice_typical.lib
REPORT_FLOW_HOME   ?= /opt/orfs/flow
REPORT_MODES       := func shift capture mbist

# Routed stages are extracted, earlier ones get the placement estimate, and
# clocks are propagated once a tree exists.
REPORT_EXTRACT     := $(if $(filter 5_% 6_%,$(REPORT_STAGE)),1,0)
REPORT_TREE        := $(if $(filter 4_% 5_% 6_%,$(REPORT_STAGE)),1,0)

STAGE_DIR          := $(REPORT_DIR)/$(REPORT_STAGE)
SLICE_NETLIST      := $(STAGE_DIR)/tcu_slice.v
SLICE_SPEF         := $(STAGE_DIR)/tcu_slice.spef
TOP_NETLIST        := $(STAGE_DIR)/tcu.v
TOP_SPEF           := $(STAGE_DIR)/tcu.spef
FLAT_ENV            = FLOW_HOME=$(REPORT_FLOW_HOME) FLAT_SLICE_NETLIST=$(SLICE_NETLIST) FLAT_SLICE_SPEF=$(SLICE_SPEF) \
                      FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_TOP_SPEF=$(TOP_SPEF) FLAT_CLOCK_TREE=$(REPORT_TREE)
STA                 = timeout $(REPORT_TIMEOUT) sta -no_splash -threads 1 -exit

.PHONY: report-views flat-timing flat-timing-test clock-boundary clock-boundary-test
.PHONY: idle-power idle-power-slow idle-power-sim idle-power-test reports

reports: flat-timing flat-timing-test clock-boundary clock-boundary-test idle-power idle-power-test

# ----------------------------------------------------------------------------
# Netlists and parasitics of both levels
# ----------------------------------------------------------------------------
# Netlist and SPEF are written together, so that a new database renews both
# and with them the netlist simulation.
report-views: $(TOP_SPEF) $(SLICE_SPEF)

$(SLICE_NETLIST) $(SLICE_SPEF) &: $(REPORT_SLICE_ODB)
	mkdir -p $(STAGE_DIR)
	FLOW_HOME=$(REPORT_FLOW_HOME) FLAT_ODB=$< FLAT_NETLIST=$(SLICE_NETLIST) FLAT_SPEF=$(SLICE_SPEF) FLAT_EXTRACT=$(REPORT_EXTRACT) \
	    openroad -no_init -threads $(REPORT_CORES) -exit scripts/flat_timing.tcl > $(STAGE_DIR)/views_slice.log 2>&1 \
	    || { tail -20 $(STAGE_DIR)/views_slice.log; rm -f $(SLICE_SPEF); exit 1; }
	grep '^VIEWS' $(STAGE_DIR)/views_slice.log

$(TOP_NETLIST) $(TOP_SPEF) &: $(REPORT_TOP_ODB)
	mkdir -p $(STAGE_DIR)
	FLOW_HOME=$(REPORT_FLOW_HOME) FLAT_ODB=$< FLAT_NETLIST=$(TOP_NETLIST) FLAT_SPEF=$(TOP_SPEF) FLAT_EXTRACT=$(REPORT_EXTRACT) \
	    FLAT_EXTRA_LIB=$(wildcard $(REPORT_SLICE_LIB)) \
	    openroad -no_init -threads $(REPORT_CORES) -exit scripts/flat_timing.tcl > $(STAGE_DIR)/views_top.log 2>&1 \
	    || { tail -20 $(STAGE_DIR)/views_top.log; rm -f $(TOP_SPEF); exit 1; }
	grep '^VIEWS' $(STAGE_DIR)/views_top.log

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Every mode at both corners, flat and for the slice alone, one session each.
# A session that crashes or times out leaves no verdict line, which the
# report counts as a failure.
FLAT_DIR           := $(STAGE_DIR)/flat
FLAT_SESSIONS      := $(foreach level,unit slice,$(foreach mode,$(REPORT_MODES),$(foreach corner,slow fast,$(level)_$(mode)_$(corner))))

flat-timing: report-views
	mkdir -p $(FLAT_DIR)
	printf '%s\n' $(FLAT_SESSIONS) | xargs -P $(REPORT_CORES) -I{} sh -c \
	    'set -- $$(echo {} | tr _ " "); $(FLAT_ENV) FLAT_LEVEL=$$1 FLAT_MODE=$$2 FLAT_CORNER=$$3 \
	     $(STA) scripts/flat_timing.tcl > $(FLAT_DIR)/{}.log 2>&1' || true
	python3 scripts/flat_timing_report.py --stage $(REPORT_STAGE) --parasitics $(if $(filter 1,$(REPORT_EXTRACT)),extracted,placement) \
	    $(addprefix $(FLAT_DIR)/,$(addsuffix .log,$(FLAT_SESSIONS)))

# The slice alone with a fifth of its nets cut from the SPEF and constraints
# that leave its ports free must fail on both counts. The unit with port
# budgets counted from the mean of every register, slices included, must fail
# the reference check.
flat-timing-test: report-views
	mkdir -p $(REPORT_DIR)/cases
	python3 tests/cases/flat_cut_spef.py $(SLICE_SPEF) $(REPORT_DIR)/cases/flat_cut.spef
	! $(FLAT_ENV) FLAT_SLICE_SPEF=$(REPORT_DIR)/cases/flat_cut.spef FLAT_SDC=tests/cases/flat_free_ports.sdc \
	    FLAT_LEVEL=slice FLAT_MODE=func FLAT_CORNER=slow $(STA) scripts/flat_timing.tcl > $(REPORT_DIR)/cases/flat_bad.log 2>&1
	grep '^FAIL' $(REPORT_DIR)/cases/flat_bad.log
	grep -q '^FAIL [0-9]* nets without parasitics' $(REPORT_DIR)/cases/flat_bad.log
	grep -q '^FAIL [0-9]* unconstrained endpoints' $(REPORT_DIR)/cases/flat_bad.log
	! $(FLAT_ENV) FLAT_TOP_SPEF=$(REPORT_DIR)/cases/none.spef FLAT_LEVEL=unit FLAT_MODE=func FLAT_CORNER=slow \
	    $(STA) scripts/flat_timing.tcl > $(REPORT_DIR)/cases/flat_missing.log 2>&1
	grep '^FAIL missing' $(REPORT_DIR)/cases/flat_missing.log
	! $(FLAT_ENV) FLAT_SDC=tests/cases/flat_all_registers.sdc FLAT_LEVEL=unit FLAT_MODE=func FLAT_CORNER=slow \
	    $(STA) scripts/flat_timing.tcl > $(REPORT_DIR)/cases/flat_all_registers.log 2>&1
	grep '^REFERENCE\|^FAIL reference' $(REPORT_DIR)/cases/flat_all_registers.log
	grep -q '^FAIL reference of clk' $(REPORT_DIR)/cases/flat_all_registers.log
	@echo "flat timing rejects cut parasitics, free ports, a missing file and an all-register reference: PASS"

# ----------------------------------------------------------------------------
# Clock arrival at slice boundaries and port registers
# ----------------------------------------------------------------------------
CLOCK_DIR          := $(STAGE_DIR)/clock

clock-boundary: report-views
	mkdir -p $(CLOCK_DIR)
	printf '%s\n' slow fast | xargs -P 2 -I{} sh -c \
	    '$(FLAT_ENV) FLAT_LEVEL=unit FLAT_MODE=func FLAT_CORNER={} $(STA) scripts/clock_boundary.tcl \
	     > $(CLOCK_DIR)/{}.log 2>&1' || true
	@status=0; for corner in slow fast; do \
	  echo "=== $$corner"; \
	  grep '^MEAN' $(CLOCK_DIR)/$$corner.log || true; \
	  grep -v '^\(PARASITICS\|MEAN\|BOUNDARY\|PORTS\|Warning\|Annotated\)' $(CLOCK_DIR)/$$corner.log | grep -A200 '^copy' || true; \
	  grep '^FAIL' $(CLOCK_DIR)/$$corner.log || true; \
	  grep -q "^CLOCK PASS $$corner" $(CLOCK_DIR)/$$corner.log || status=1; \
	done; \
	test $(REPORT_TREE) = 1 || { echo "FAIL stage $(REPORT_STAGE) has no clock tree"; status=1; }; \
	exit $$status

# Constraints without the TAP clock must fail the clock check.
clock-boundary-test: report-views
	mkdir -p $(REPORT_DIR)/cases
	! $(FLAT_ENV) FLAT_SDC=tests/cases/clock_no_tck.sdc FLAT_LEVEL=unit FLAT_MODE=func FLAT_CORNER=slow \
	    $(STA) scripts/clock_boundary.tcl > $(REPORT_DIR)/cases/clock_bad.log 2>&1
	grep '^FAIL' $(REPORT_DIR)/cases/clock_bad.log
	grep -q '^FAIL clock tck missing' $(REPORT_DIR)/cases/clock_bad.log
	@echo "clock boundary check rejects constraints without tck: PASS"

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------
# The bench runs on the netlists of both levels, so that the activity names
# are the netlist's own. Kit cells are modelled from the typical Liberty,
# clock gates and latches from the bench's kit models. A bound module dumps
# the measured window of the run, so the bench itself writes no file.
POWER_DIR          := $(STAGE_DIR)/power
POWER_KIT           = $(foreach vt,LVT RVT SLVT,$(foreach family,AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                      OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib, \
                      $(REPORT_FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)))
POWER_RUNS         := idle workload
POWER_CORNER       ?= typical
POWER_OTHER        := $(if $(filter slow,$(POWER_CORNER)),typical,slow)
POWER_SUFFIX       := $(if $(filter typical,$(POWER_CORNER)),,_$(POWER_CORNER))

.PRECIOUS: $(POWER_DIR)/%.vcd $(POWER_DIR)/power_%.log

define ACTIVITY_DUMP
// activity_dump.sv  Value changes of the dut in the measured window
module activity_dump (
  input int unsigned cycle,
  input int unsigned window_start,
  input int unsigned window_end
);
  string path;
  initial begin
    if ($$value$$plusargs("activity=%s", path)) begin
      wait (window_end != 0 && cycle >= window_start);
      $$display("ACTIVITY start_ps %0d", longint'($$realtime * 1000.0));
      $$dumpfile(path);
      $$dumpvars(0, tcu_tb.dut);
      wait (cycle >= window_end);
      $$display("ACTIVITY end_ps %0d", longint'($$realtime * 1000.0));
    end
  end
endmodule
bind tcu_tb activity_dump u_activity_dump (.cycle(cycle), .window_start(window_start), .window_end(window_end));
endef

# The kit list and the recipe stand in this file, so a change to either
# writes the cell models again.
$(POWER_DIR)/cells.v: $(POWER_KIT) mk/reports.mk
	mkdir -p $(POWER_DIR)
	yosys -q -p '$(foreach lib,$(POWER_KIT),read_liberty -ignore_miss_func $(lib);) delete DLLx1_ASAP7_75t_L; write_verilog -noattr $@' \
	    > $(POWER_DIR)/cells.log 2>&1 || { cat $(POWER_DIR)/cells.log; exit 1; }

# Verilator options of the bench build, with tracing. The C++ is compiled
# without optimization, which halves the build of the netlist and costs the
# two short runs a few minutes.
POWER_BENCH        := tb/kit_cells.sv tb/tcu_tb_pkg.sv tb/fakeram_256x128.sv tb/tcu_tb.sv
POWER_VERILATOR    := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 \
                      --top-module tcu_tb --trace-vcd -o tcu_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

$(POWER_DIR)/obj/tcu_tb: $(POWER_DIR)/cells.v $(TOP_NETLIST) $(SLICE_NETLIST) $(POWER_BENCH)
	$(file >$(POWER_DIR)/activity_dump.sv,$(ACTIVITY_DUMP))
	verilator $(POWER_VERILATOR) --Mdir $(POWER_DIR)/obj -j $(REPORT_CORES) $(POWER_DIR)/cells.v $(POWER_BENCH) \
	    $(SLICE_NETLIST) $(TOP_NETLIST) $(POWER_DIR)/activity_dump.sv \
	    > $(POWER_DIR)/build.log 2>&1 || { tail -30 $(POWER_DIR)/build.log; exit 1; }

# Each run must pass the bench. Its dump is cut at the end of the window.
# The runs start with every variable at ones, one of the starts of sign-off's
# netlist runs, which leaves the netlist's QN flops at 0 as in the RTL runs.
$(POWER_DIR)/%.vcd: $(POWER_DIR)/obj/tcu_tb
	$(POWER_DIR)/obj/tcu_tb +verilator+seed+1 +verilator+rand+reset+1 +test=$* +period_ns=1.176 \
	    +activity=$(POWER_DIR)/$*.full.vcd \
	    > $(POWER_DIR)/sim_$*.log 2>&1 || true
	grep -v '^- \|^FIGURE\|^\s*$$' $(POWER_DIR)/sim_$*.log | tail -1 | grep -q '^BENCH PASS$$' \
	    || { echo "FAIL bench run $* on the netlist"; grep -m5 'ERROR\|BENCH' $(POWER_DIR)/sim_$*.log; exit 1; }
	end=$$(sed -n 's/^ACTIVITY end_ps //p' $(POWER_DIR)/sim_$*.log); \
	test -n "$$end" || { echo "FAIL run $* printed no window"; exit 1; }; \
	awk -v end=$$end '/^#/ { if (substr($$0, 2) + 0 > end) exit } { print }' $(POWER_DIR)/$*.full.vcd > $@.part
	mv $@.part $@
	rm -f $(POWER_DIR)/$*.full.vcd
	grep '^ACTIVITY\|^$*:' $(POWER_DIR)/sim_$*.log

idle-power-sim: $(addprefix $(POWER_DIR)/,$(addsuffix .vcd,$(POWER_RUNS)))

# A session that fails keeps its log under .run for reading. The typical
# corner's logs keep their names, and other corners' logs carry the corner.
$(POWER_DIR)/power_%$(POWER_SUFFIX).log: $(POWER_DIR)/%.vcd scripts/idle_power.tcl scripts/flat_timing.tcl $(TOP_SPEF) $(SLICE_SPEF)
	$(FLAT_ENV) POWER_CORNER=$(POWER_CORNER) POWER_RUN=$* POWER_ACTIVITY=$< $(STA) scripts/idle_power.tcl > $@.run 2>&1 \
	    || { grep '^FAIL\|^Error' $@.run; exit 1; }
	mv $@.run $@
	grep '^ACTIVITY\|^POWER' $@

idle-power: $(POWER_DIR)/power_idle$(POWER_SUFFIX).log $(POWER_DIR)/power_workload$(POWER_SUFFIX).log
	python3 scripts/idle_power_report.py --stage $(REPORT_STAGE) --parasitics $(if $(filter 1,$(REPORT_EXTRACT)),extracted,placement) \
	    --corner $(POWER_CORNER) $(POWER_DIR)/power_idle$(POWER_SUFFIX).log $(POWER_DIR)/power_workload$(POWER_SUFFIX).log

# The same runs at the slow corner
idle-power-slow:
	$(MAKE) --no-print-directory idle-power POWER_CORNER=slow

# Activity with the RTL's names maps onto no netlist pin, so the power script
# must refuse it, and a load given as the idle run must fail the ratio. An
# unknown corner must stop the power script and the report, and logs of this
# corner must be refused as the other corner's.
POWER_CASES        := $(REPORT_DIR)/cases/idle$(POWER_SUFFIX)

idle-power-test: $(POWER_DIR)/power_workload$(POWER_SUFFIX).log
	mkdir -p $(REPORT_DIR)/cases
	! $(FLAT_ENV) POWER_CORNER=$(POWER_CORNER) POWER_RUN=rtl_names POWER_ACTIVITY=tests/cases/idle_rtl_names.vcd \
	    $(STA) scripts/idle_power.tcl > $(POWER_CASES)_bad.log 2>&1
	grep '^FAIL' $(POWER_CASES)_bad.log
	grep -q '^FAIL only .* simulated activity' $(POWER_CASES)_bad.log
	sed 's/workload/idle/g' $(POWER_DIR)/power_workload$(POWER_SUFFIX).log > $(POWER_CASES)_as_load.log
	! python3 scripts/idle_power_report.py --stage $(REPORT_STAGE) --parasitics test --corner $(POWER_CORNER) \
	    $(POWER_CASES)_as_load.log $(POWER_DIR)/power_workload$(POWER_SUFFIX).log > $(POWER_CASES)_ratio.log 2>&1
	grep '^FAIL idle power' $(POWER_CASES)_ratio.log
	! $(FLAT_ENV) POWER_CORNER=nominal POWER_RUN=idle POWER_ACTIVITY=$(POWER_DIR)/idle.vcd $(STA) scripts/idle_power.tcl \
	    > $(POWER_CASES)_corner_unknown.log 2>&1
	grep '^FAIL' $(POWER_CASES)_corner_unknown.log
	grep -q '^FAIL unknown power corner nominal' $(POWER_CASES)_corner_unknown.log
	! python3 scripts/idle_power_report.py --stage $(REPORT_STAGE) --parasitics test --corner nominal \
	    $(POWER_CASES)_as_load.log $(POWER_DIR)/power_workload$(POWER_SUFFIX).log > $(POWER_CASES)_report_unknown.log 2>&1
	grep -q '^FAIL unknown power corner nominal' $(POWER_CASES)_report_unknown.log
	! python3 scripts/idle_power_report.py --stage $(REPORT_STAGE) --parasitics test --corner $(POWER_OTHER) \
	    $(POWER_CASES)_as_load.log $(POWER_DIR)/power_workload$(POWER_SUFFIX).log > $(POWER_CASES)_corner_wrong.log 2>&1
	grep '^FAIL' $(POWER_CASES)_corner_wrong.log
	grep -q '^FAIL .*power_workload$(POWER_SUFFIX).log: measured at the $(POWER_CORNER) corner, expected $(POWER_OTHER)' \
	    $(POWER_CASES)_corner_wrong.log
	@echo "idle power rejects activity with RTL names, a load run as idle, an unknown corner and a log of another corner: PASS"

# ----------------------------------------------------------------------------
# Slew on the north and south port nets
# ----------------------------------------------------------------------------
# A measurement after the unit's sign-off, whose SS extraction it reads: the
# worst slew per port group at the inputs' first cells and the outputs'
# drivers, with the margin to the data slew limit. It is run by hand after
# make signoff; it has no pass or fail on the slew, and stops when it cannot
# measure.
PORT_SLEW_ODB      ?= $(REPORT_TOP_ODB)
PORT_SLEW_SPEF     ?= build/signoff/tcu/parasitics/SS.spef
PORT_SLEW_LIB      ?= build/flow/tcu_slice/views/$(REPORT_VARIANT)/tcu_slice_slow.lib
PORT_SLEW_ENV       = FLOW_HOME=$(REPORT_FLOW_HOME) PORT_ODB=$(PORT_SLEW_ODB) PORT_SLICE_LIB=$(PORT_SLEW_LIB)
PORT_SLEW_RUN       = timeout $(REPORT_TIMEOUT) openroad -no_init -threads 1 -exit scripts/port_net_slew.tcl

.PHONY: port-slew port-slew-test

port-slew:
	mkdir -p $(REPORT_DIR)
	$(PORT_SLEW_ENV) PORT_SPEF=$(PORT_SLEW_SPEF) $(PORT_SLEW_RUN) > $(REPORT_DIR)/port_slew.log 2>&1 \
	    || { grep 'PORTSLEW\|ERROR\|Error' $(REPORT_DIR)/port_slew.log; exit 1; }
	grep '^PORTSLEW' $(REPORT_DIR)/port_slew.log

# The same SPEF with every fifth net removed must stop the measurement on the
# port nets that lost their parasitics.
port-slew-test:
	mkdir -p $(REPORT_DIR)/cases
	python3 tests/cases/flat_cut_spef.py $(PORT_SLEW_SPEF) $(REPORT_DIR)/cases/port_cut.spef
	! $(PORT_SLEW_ENV) PORT_SPEF=$(REPORT_DIR)/cases/port_cut.spef $(PORT_SLEW_RUN) > $(REPORT_DIR)/cases/port_slew_bad.log 2>&1
	grep '^PORTSLEW ERROR' $(REPORT_DIR)/cases/port_slew_bad.log
	grep -q '^PORTSLEW ERROR: [0-9]* port nets without full parasitics' $(REPORT_DIR)/cases/port_slew_bad.log
	@echo "port-net slew measurement stops on a SPEF without port nets: PASS"
