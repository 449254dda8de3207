# ============================================================================
# config.mk  ORFS settings of the tcu_slice partition
# ============================================================================

PROJECT_ROOT           := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_SCRIPTS           := $(PROJECT_ROOT)/flow/scripts

export PLATFORM         = asap7
export DESIGN_NAME      = tcu_slice
export DESIGN_NICKNAME  = tcu_slice

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# The file list is the one of designs/tcu_slice.json, so that sign-off and the
# flow synthesize the same RTL. SLICE_VERILOG overrides it.
SLICE_JSON             := $(PROJECT_ROOT)/designs/tcu_slice.json
ifneq ($(SLICE_VERILOG),)
export VERILOG_FILES    = $(SLICE_VERILOG)
else
export VERILOG_FILES   := $(shell python3 -c 'import json, sys; \
                            print(" ".join("$(PROJECT_ROOT)/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
                            $(SLICE_JSON))
endif
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE         = $(PROJECT_ROOT)/constraints/tcu_slice.sdc
export SDC_MODE         = flow
export TCU_SDC_FILE     = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1176

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Corners and threshold voltages
# ----------------------------------------------------------------------------
# Synthesis maps at SS. Placement and repair see SS and FF together, and the
# fakeram's single typical view stands in both.
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT     = LVT RVT

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The stock adder map (FAx1, HAxp5) is slow at SS, so adders are mapped by the
# final ABC pass, and Yosys's early generic ABC pass is skipped.
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ----------------------------------------------------------------------------
# Floorplan, macros and power grid
# ----------------------------------------------------------------------------
# With a 32.4 um spine, 5.4 um channels, a 16.2 um west channel and 1.08 um die
# margins, a 2:1 unit die needs slices 8.64 um wider than high:
# 4 (W - H) = 2 x 32.4 + 2 x 1.08 - 16.2 - 3 x 5.4.
export CORE_UTILIZATION_TARGET = 52
export SLICE_WIDTH_EXCESS = 8.64
# Die-area bound of a slice (specification, section 9.1), checked by the
# outline script at the floorplan.
export SLICE_DIE_AREA_MAX = 12700
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/slice_outline.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_macros.tcl
export IO_CONSTRAINTS   = $(FLOW_SCRIPTS)/slice_pins.tcl
export PDN_TCL          = $(FLOW_SCRIPTS)/slice_pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Flops become scan flops right after the floorplan, and the eight chains are
# stitched by location after the first global placement, before the pins are
# placed, so that the pin placer sees the chains.
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CLOCKS      = clk
export SCAN_CHAIN_COUNT = 8

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY    = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_settings.tcl
export PRE_RESIZE_TCL   = $(FLOW_SCRIPTS)/place_settings.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_settings.tcl
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export SKIP_LAST_GASP   = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# BUFx12 on M5 wires gives a shorter tree than the BUFx24 that the builder
# picks by itself, and every picosecond of insertion carries the 5% derate
# into hold. The SRAM clock pins leave the tree while it is built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL      = $(FLOW_SCRIPTS)/cts_settings.tcl
export POST_CTS_TCL     = $(FLOW_SCRIPTS)/post_cts.tcl
export CTS_BUF_LIST     = BUFx12_ASAP7_75t_L

# SRAM inputs need 50 ps of hold and have over 200 ps of setup slack at SS,
# while the SRAM A read into u_update has about 45 ps, so the SRAMs are
# clocked ahead of the registers.
export SRAM_CLOCK_LEAD  = 60

# The lockup latches move to the tree net nearest the port registers' mean
# arrival right after the tree is built, which the routed slice of run
# slice_eco had needed as a post-route ECO (latch_clocks.tcl).
export LATCH_CLOCK_MOVE = 1

# The SDC already holds 10 ps of hold uncertainty and the early derates. The
# margin on top covers the difference between the flow's and sign-off's
# parasitics and the block's hold read flat at the top (4 to 6 ps worse than
# alone). At 10 ps, sign-off read func hold at FF 8.3 ps below it (+1.7 ps,
# run slice_s96), too little for the flat reading, so it is 15 ps.
export ROUTE_HOLD_SLACK_MARGIN = 15

# The flow's own mode leaves test_mode and scan_en free, which covers shift
# mode's hold with test_mode at 1, so the slice needs no shift-mode pass
# (SHIFT_HOLD_MARGIN). Its scan_en hold miss at sign-off in run slice_s96
# came from a func-mode read in the tree step whose case values stayed in
# the session, so scan_en was never timed (sdc_modes.tcl).

# Scan chain links (QN to the next flop's SI, mostly on one clock leaf) are
# repaired at a margin of their own, which covers the extraction's difference
# on a link of a micron or two and the block read flat at the top (4 to 6 ps
# on hold inside a block), but not the larger margin that other paths need.
# With the common 10 ps margin they took 2,123 of the 2,328 hold buffers
# (scan_link_hold.tcl).
export SCAN_LINK_HOLD_MARGIN = 5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_settings.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_scan_links.tcl
