# ============================================================================
# netsim.mk  Test views and the unit netlist simulation
# ============================================================================

NETSIM_DIR           ?= build/netsim
NETSIM_STAGE         ?= 6_final
NETSIM_JOBS          ?= 3
NETSIM_SEED          ?= 1
NETSIM_VARIANT       ?= base
NETSIM_SLICE_RESULTS := build/flow/tcu_slice/results/asap7/tcu_slice/$(NETSIM_VARIANT)
NETSIM_TOP_RESULTS   := build/flow/tcu/results/asap7/tcu/$(NETSIM_VARIANT)

# Netlists and chain maps
# Other makefiles set SLICE_NETLIST and TOP_NETLIST for their own stage, so
# these names are read here only when given on the command line.
NETSIM_SLICE_ODB     ?= $(NETSIM_SLICE_RESULTS)/$(NETSIM_STAGE).odb
NETSIM_TOP_ODB       ?= $(NETSIM_TOP_RESULTS)/$(NETSIM_STAGE).odb
NETSIM_SLICE_NETLIST ?= $(if $(filter command line,$(origin SLICE_NETLIST)),$(SLICE_NETLIST),$(NETSIM_DIR)/$(NETSIM_STAGE)/tcu_slice.v)
NETSIM_TOP_NETLIST   ?= $(if $(filter command line,$(origin TOP_NETLIST)),$(TOP_NETLIST),$(NETSIM_DIR)/$(NETSIM_STAGE)/tcu.v)
NETSIM_SLICE_CHAINS  ?= $(if $(filter command line,$(origin SLICE_CHAINS)),$(SLICE_CHAINS),$(NETSIM_SLICE_RESULTS)/scan_chains.txt)
NETSIM_TOP_CHAINS    ?= $(if $(filter command line,$(origin TOP_CHAINS)),$(TOP_CHAINS),$(NETSIM_TOP_RESULTS)/scan_chains.txt)
NETSIM_RUN           ?= $(NETSIM_DIR)/$(NETSIM_STAGE)
NETSIM_LOG           ?= $(NETSIM_RUN)/run.log

# Test views
# The chain map follows the design's own netlists, not NETSIM_SLICE_NETLIST,
# so that a bad netlist can be simulated against the map of the good one.
TESTVIEWS_DIR        ?= build/testviews
CHAIN_MAP            ?= $(TESTVIEWS_DIR)/chain_map.txt
CHAIN_MAP_SLICE_NETLIST ?= $(if $(filter command line,$(origin SLICE_NETLIST)),$(SLICE_NETLIST),$(NETSIM_DIR)/$(NETSIM_STAGE)/tcu_slice.v)
CHAIN_MAP_TOP_NETLIST   ?= $(if $(filter command line,$(origin TOP_NETLIST)),$(TOP_NETLIST),$(NETSIM_DIR)/$(NETSIM_STAGE)/tcu.v)
CHAIN_MAP_LEFS       := $(addprefix /opt/orfs/flow/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
                        asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)
MBIST_TAP_SEQUENCE   ?= $(TESTVIEWS_DIR)/mbist_tap.seq
MBIST_APB_SEQUENCE   ?= $(TESTVIEWS_DIR)/mbist_apb.seq
MBIST_RTL            := $(addprefix rtl/,jtag_tap.sv mbist_crossing.sv mbist_control.sv mbist_engine.sv \
                        csr_block.sv apb_bridge.sv tcu.sv tcu_slice_pkg.sv)
NETSIM_TAP_SEQUENCE  ?= $(MBIST_TAP_SEQUENCE)
NETSIM_APB_SEQUENCE  ?= $(MBIST_APB_SEQUENCE)

# Cell models
# Cells with a Liberty function are modelled from the typical Liberty files.
# The clock gates and latches come from latch_cells.sv.
NETSIM_LIB_DIR       ?= /opt/orfs/flow/platforms/asap7/lib/NLDM
NETSIM_LIB_GROUPS    := AO_%_TT_nldm_211120.lib.gz OA_%_TT_nldm_211120.lib.gz \
                        SIMPLE_%_TT_nldm_211120.lib.gz INVBUF_%_TT_nldm_220122.lib.gz \
                        SEQ_%_TT_nldm_220123.lib
NETSIM_LIBS          := $(foreach vt,LVT RVT SLVT,$(addprefix $(NETSIM_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(NETSIM_LIB_GROUPS))))
NETSIM_CELLS         := $(NETSIM_DIR)/cells.v
NETSIM_MODELS        := $(NETSIM_CELLS) tests/netsim/latch_cells.sv tb/tcu_tb_pkg.sv tb/fakeram_256x128.sv

NETSIM_VERILATOR     := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                        -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
                        --top-module netsim_tb -j $(NETSIM_JOBS)
NETSIM_RUNTIME       := +verilator+rand+reset+2 +verilator+seed+$(NETSIM_SEED)

.PHONY: netsim netsim-build netsim-test netsim-netlists testviews chain-map chain-map-test \
        mbist-sequence mbist-sequence-test

# ----------------------------------------------------------------------------
# Cell models and netlists
# ----------------------------------------------------------------------------
$(NETSIM_CELLS): $(NETSIM_LIBS)
	mkdir -p $(@D)
	yosys -q -l $@.log -p "$(foreach lib,$(NETSIM_LIBS),read_liberty -ignore_miss_func $(lib);) \
	  delete DLL*; proc; opt_clean -purge; write_verilog -noattr $@.tmp"
	mv $@.tmp $@

$(NETSIM_DIR)/$(NETSIM_STAGE)/tcu_slice.v: $(NETSIM_SLICE_ODB) tests/netsim/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_FILE=$@.tmp openroad -no_init -threads 1 -exit tests/netsim/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	mv $@.tmp $@

$(NETSIM_DIR)/$(NETSIM_STAGE)/tcu.v: $(NETSIM_TOP_ODB) tests/netsim/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_FILE=$@.tmp openroad -no_init -threads 1 -exit tests/netsim/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	mv $@.tmp $@

netsim-netlists: $(NETSIM_SLICE_NETLIST) $(NETSIM_TOP_NETLIST)

# ----------------------------------------------------------------------------
# Chain map and MBIST sequences
# ----------------------------------------------------------------------------
# The input list is kept beside the map, so that pointing a variable at
# another file rebuilds the map even when that file is older.
$(CHAIN_MAP).inputs: FORCE
	mkdir -p $(@D)
	echo "$(abspath $(NETSIM_SLICE_CHAINS) $(CHAIN_MAP_SLICE_NETLIST) $(NETSIM_TOP_CHAINS) $(CHAIN_MAP_TOP_NETLIST))" \
	  | cmp -s - $@ || echo "$(abspath $(NETSIM_SLICE_CHAINS) $(CHAIN_MAP_SLICE_NETLIST) $(NETSIM_TOP_CHAINS) $(CHAIN_MAP_TOP_NETLIST))" > $@

$(CHAIN_MAP): $(NETSIM_SLICE_CHAINS) $(CHAIN_MAP_SLICE_NETLIST) $(NETSIM_TOP_CHAINS) $(CHAIN_MAP_TOP_NETLIST) \
              $(CHAIN_MAP_LEFS) scripts/chain_map.py $(CHAIN_MAP).inputs
	python3 scripts/chain_map.py --slice-map $(NETSIM_SLICE_CHAINS) --slice-netlist $(CHAIN_MAP_SLICE_NETLIST) \
	  --top-map $(NETSIM_TOP_CHAINS) --top-netlist $(CHAIN_MAP_TOP_NETLIST) --lef $(CHAIN_MAP_LEFS) --out $@.tmp
	mv $@.tmp $@

$(MBIST_TAP_SEQUENCE) $(MBIST_APB_SEQUENCE) &: $(MBIST_RTL) scripts/mbist_sequence.py
	mkdir -p $(dir $(MBIST_TAP_SEQUENCE)) $(dir $(MBIST_APB_SEQUENCE))
	python3 scripts/mbist_sequence.py --rtl rtl --tap $(MBIST_TAP_SEQUENCE).tmp --apb $(MBIST_APB_SEQUENCE).tmp
	mv $(MBIST_TAP_SEQUENCE).tmp $(MBIST_TAP_SEQUENCE)
	mv $(MBIST_APB_SEQUENCE).tmp $(MBIST_APB_SEQUENCE)

chain-map: $(CHAIN_MAP)
mbist-sequence: $(MBIST_TAP_SEQUENCE) $(MBIST_APB_SEQUENCE)
testviews: chain-map mbist-sequence

# Bad inputs: a slice chain one flop short, whose header still agrees with
# its list, and RTL whose TAP status register is shorter than the status
# that it carries. Each must be refused with the expected message.
TESTVIEWS_CASES := $(TESTVIEWS_DIR)/cases

chain-map-test: $(CHAIN_MAP)
	mkdir -p $(TESTVIEWS_CASES)
	python3 tests/cases/chain_map_short_chain.py $(NETSIM_SLICE_CHAINS) $(TESTVIEWS_CASES)/short_chain.txt
	! python3 scripts/chain_map.py --slice-map $(TESTVIEWS_CASES)/short_chain.txt \
	  --slice-netlist $(CHAIN_MAP_SLICE_NETLIST) --top-map $(NETSIM_TOP_CHAINS) --top-netlist $(CHAIN_MAP_TOP_NETLIST) \
	  --lef $(CHAIN_MAP_LEFS) --out $(TESTVIEWS_CASES)/short_chain_map.txt 2> $(TESTVIEWS_CASES)/short_chain.log
	grep -E '^chain_map: chain lengths add up to [0-9]+ flops, the netlists hold [0-9]+ flops' \
	  $(TESTVIEWS_CASES)/short_chain.log
	test ! -e $(TESTVIEWS_CASES)/short_chain_map.txt
	@echo "chain-map-test: short chain refused: PASS"

mbist-sequence-test:
	rm -rf $(TESTVIEWS_CASES)/rtl
	mkdir -p $(TESTVIEWS_CASES)/rtl
	cp $(MBIST_RTL) $(TESTVIEWS_CASES)/rtl/
	sed -i -f tests/cases/mbist_status_length.sed $(TESTVIEWS_CASES)/rtl/jtag_tap.sv
	! cmp -s rtl/jtag_tap.sv $(TESTVIEWS_CASES)/rtl/jtag_tap.sv
	! python3 scripts/mbist_sequence.py --rtl $(TESTVIEWS_CASES)/rtl --tap $(TESTVIEWS_CASES)/bad_tap.seq \
	  --apb $(TESTVIEWS_CASES)/bad_apb.seq 2> $(TESTVIEWS_CASES)/status_length.log
	diff tests/cases/mbist_status_length.expect $(TESTVIEWS_CASES)/status_length.log
	test ! -e $(TESTVIEWS_CASES)/bad_tap.seq
	@echo "mbist-sequence-test: short TAP status register refused: PASS"

# ----------------------------------------------------------------------------
# Bench build of one run folder
# ----------------------------------------------------------------------------
# The input list is kept in the run folder, so that pointing a variable at
# another file rebuilds the bench even when that file is older.
$(NETSIM_RUN)/inputs.txt: FORCE
	mkdir -p $(@D)
	echo "$(abspath $(NETSIM_SLICE_NETLIST) $(NETSIM_TOP_NETLIST))" | cmp -s - $@ \
	  || echo "$(abspath $(NETSIM_SLICE_NETLIST) $(NETSIM_TOP_NETLIST))" > $@

$(NETSIM_RUN)/obj/netsim_tb: $(NETSIM_MODELS) $(NETSIM_SLICE_NETLIST) $(NETSIM_TOP_NETLIST) tests/netsim/netsim_tb.sv \
                             $(NETSIM_RUN)/inputs.txt
	rm -rf $(NETSIM_RUN)/obj
	$(NETSIM_VERILATOR) --Mdir $(NETSIM_RUN)/obj -o netsim_tb $(NETSIM_MODELS) $(NETSIM_SLICE_NETLIST) $(NETSIM_TOP_NETLIST) \
	  tests/netsim/netsim_tb.sv > $(NETSIM_RUN)/build.log 2>&1 || { grep -m20 '%Error' $(NETSIM_RUN)/build.log; exit 1; }

netsim-build: $(CHAIN_MAP) $(NETSIM_TAP_SEQUENCE) $(NETSIM_APB_SEQUENCE) $(NETSIM_RUN)/obj/netsim_tb

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes only with exit status 0 and NETSIM PASS as its last NETSIM line.
netsim: netsim-build
	@start=$$(date +%s); \
	 $(NETSIM_RUN)/obj/netsim_tb +chain_map=$(CHAIN_MAP) +tap_sequence=$(NETSIM_TAP_SEQUENCE) \
	   +apb_sequence=$(NETSIM_APB_SEQUENCE) $(NETSIM_RUNTIME) $(NETSIM_ARGS) > $(NETSIM_LOG) 2>&1; status=$$?; \
	 echo "netsim: $$(( $$(date +%s) - start )) s, log $(NETSIM_LOG)"; \
	 grep -E '^NETSIM (ERROR|fault|coupling|TAP IDCODE|(TAP|APB) MBIST_STATUS|cycles|chain [0-9]+ output)' $(NETSIM_LOG); \
	 echo "$$(grep -c '^NETSIM chain [0-9]* PASS' $(NETSIM_LOG)) chains pass," \
	      "$$(grep -c '^NETSIM TAP MBIST slice [0-9] SRAM [PA] PASS' $(NETSIM_LOG)) SRAMs pass from the TAP and" \
	      "$$(grep -c '^NETSIM APB MBIST slice [0-9] SRAM [PA] PASS' $(NETSIM_LOG)) from APB"; \
	 last=$$(grep '^NETSIM' $(NETSIM_LOG) | tail -1); echo "$$last"; \
	 test $$status -eq 0 && test "$$last" = "NETSIM PASS"

# Bad inputs: a slice netlist with two chains cross-wired, a stuck bit in
# one SRAM, a coupling fault in all sixteen, missing inputs and a sequence
# line that cannot be read. Each must fail in exactly the expected way.
NETSIM_CASES := $(NETSIM_DIR)/cases

netsim-test: netsim-build chain-map-test mbist-sequence-test
	mkdir -p $(NETSIM_CASES)/swap
	python3 tests/cases/netsim_swap_si.py $(NETSIM_SLICE_CHAINS) $(NETSIM_SLICE_NETLIST) \
	  $(NETSIM_CASES)/swap/tcu_slice.v $(NETSIM_CASES)/swap/expect.txt
	! $(MAKE) --no-print-directory netsim NETSIM_RUN=$(NETSIM_CASES)/swap \
	  NETSIM_SLICE_NETLIST=$(NETSIM_CASES)/swap/tcu_slice.v NETSIM_TOP_NETLIST=$(NETSIM_TOP_NETLIST)
	grep '^NETSIM chain [0-9]* output' $(NETSIM_CASES)/swap/run.log | sort | diff <(sort $(NETSIM_CASES)/swap/expect.txt) -
	test "$$(grep -c '^NETSIM chain [0-9]* PASS' $(NETSIM_CASES)/swap/run.log)" -eq 52
	@echo "netsim-test: cross-wired chains found: PASS"
	for fault in sram couple; do \
	  ! $(MAKE) --no-print-directory netsim NETSIM_LOG=$(NETSIM_CASES)/$${fault}_fault.log \
	      NETSIM_ARGS="$$(cat tests/cases/mbist_$${fault}_fault.args)" || exit 1; \
	  grep '^NETSIM ERROR' $(NETSIM_CASES)/$${fault}_fault.log | diff tests/cases/mbist_$${fault}_fault.expect - || exit 1; \
	  echo "netsim-test: $$fault fault found from the TAP and APB: PASS"; \
	done
	! $(MAKE) --no-print-directory netsim NETSIM_LOG=$(NETSIM_CASES)/bad_line.log \
	  NETSIM_TAP_SEQUENCE=tests/cases/mbist_bad_line.seq
	grep -q '^NETSIM ERROR TAP sequence tests/cases/mbist_bad_line.seq line [0-9]* not understood' $(NETSIM_CASES)/bad_line.log
	@echo "netsim-test: unreadable sequence line refused: PASS"
	! $(MAKE) --no-print-directory netsim NETSIM_RUN=$(NETSIM_CASES)/missing NETSIM_TOP_NETLIST=$(NETSIM_CASES)/missing/tcu.v
	! $(MAKE) --no-print-directory netsim NETSIM_RUN=$(NETSIM_CASES)/missing CHAIN_MAP=$(NETSIM_CASES)/missing/chain_map.txt \
	  NETSIM_SLICE_CHAINS=$(NETSIM_CASES)/missing/scan_chains.txt
	! $(MAKE) --no-print-directory netsim NETSIM_RUN=$(NETSIM_CASES)/missing \
	  NETSIM_MODELS="$(filter-out tests/netsim/latch_cells.sv,$(NETSIM_MODELS))"
	grep -Eq "Cannot find file containing module: '(ICG|DLL)x1_ASAP7_75t_L'" $(NETSIM_CASES)/missing/build.log
	@echo "netsim-test: missing netlist, flow chain map and cell model fail: PASS"

.PHONY: FORCE
FORCE:
