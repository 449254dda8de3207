# ============================================================================
# Makefile  Four-state reset check of the RTL with Yosys and Icarus
# ============================================================================

ROOT    ?= $(abspath ../..)
OUT     ?= $(ROOT)/build/sim/reset_x
RTL_DIR ?= $(ROOT)/rtl
HERE    := $(abspath .)

PACKAGES := $(sort $(wildcard $(RTL_DIR)/*_pkg.sv))
SOURCES  := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard $(RTL_DIR)/*.sv)))

.PHONY: check
check: $(OUT)/reset_x.vvp
	cd $(OUT) && timeout 600 vvp -n reset_x.vvp > run.log 2>&1; tail -12 $(OUT)/run.log
	grep -q "^RESET X PASS" $(OUT)/run.log

# The macro and kit cells stay black boxes in Yosys and get their models in Icarus
$(OUT)/tcu.v: $(SOURCES) $(HERE)/cells.v $(HERE)/Makefile
	mkdir -p $(OUT)
	yosys -q -l $(OUT)/yosys.log -p "read_verilog -lib $(HERE)/cells.v; \
	  read_slang -D FUNCTIONAL $(SOURCES); hierarchy -top tcu; proc; bwmuxmap; opt_clean; \
	  write_verilog -noattr $(OUT)/tcu.v"

$(OUT)/reset_x.vvp: $(OUT)/tcu.v $(HERE)/cells.v $(HERE)/reset_x_tb.v
	iverilog -g2012 -o $@ -s reset_x_tb $(HERE)/reset_x_tb.v $(OUT)/tcu.v $(HERE)/cells.v
