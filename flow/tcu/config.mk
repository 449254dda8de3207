# ============================================================================
# config.mk  ORFS settings of the tcu unit top level
# ============================================================================

PROJECT_ROOT           := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_SCRIPTS           := $(PROJECT_ROOT)/flow/scripts

export PLATFORM         = asap7
export DESIGN_NAME      = tcu
export DESIGN_NICKNAME  = tcu

# ----------------------------------------------------------------------------
# Sources, hardened slice and constraints
# ----------------------------------------------------------------------------
# The sources are those of design.json that the unit reaches without entering
# tcu_slice. The slice is a hardened block: its Liberty among ADDITIONAL_LIBS
# makes synthesis keep it as a black box.
ifneq ($(TOP_VERILOG),)
export VERILOG_FILES    = $(TOP_VERILOG)
else
export VERILOG_FILES   := $(shell cd $(PROJECT_ROOT) && python3 scripts/rtl_files.py design.json \
                            --top tcu --blackbox tcu_slice --prefix $(PROJECT_ROOT)/)
endif
export SYNTH_HDL_FRONTEND = slang

SLICE_VIEWS            ?= $(PROJECT_ROOT)/build/flow/tcu_slice/views/base
export ADDITIONAL_LEFS  = $(SLICE_VIEWS)/tcu_slice.lef
SLICE_GDS              ?= $(PROJECT_ROOT)/build/flow/tcu_slice/results/asap7/tcu_slice/$(FLOW_VARIANT)/6_final.gds
export ADDITIONAL_LIBS  = $(SLICE_VIEWS)/tcu_slice_slow.lib

export SDC_FILE         = $(PROJECT_ROOT)/constraints/tcu.sdc
export SDC_MODE         = flow
export TCU_SDC_FILE     = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1176

# ----------------------------------------------------------------------------
# Corners and threshold voltages
# ----------------------------------------------------------------------------
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/tcu_slice_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/tcu_slice_fast.lib
export ASAP7_USE_VT     = LVT RVT

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ----------------------------------------------------------------------------
# Floorplan, pins and power grid
# ----------------------------------------------------------------------------
# Spine, channels and margins as assumed by SLICE_WIDTH_EXCESS of the slice.
export SPINE_HEIGHT     = 32.4
export SLICE_CHANNEL    = 5.4
export DIE_MARGIN       = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_outline.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_slices.tcl
export IO_CONSTRAINTS   = $(FLOW_SCRIPTS)/top_pins.tcl
export PDN_TCL          = $(FLOW_SCRIPTS)/top_pdn.tcl
export IO_PLACER_H      = M6
export IO_PLACER_V      = M7

# North and south port nets run 116 um over a slice row on M7 with no room
# for a repeater, so they are drawn 0.16 um wide, which M7 keeps 0.072 um
# from its neighbours. Global routing counts such a net as two M7 tracks and
# gives M7 four tracks in each 0.57 um cell column over a slice, half of the
# column's tracks. At six tracks (0.384 um) two pins often shared a column,
# which then had no room for any other net, and global routing moved port
# nets to other columns; at nine tracks (0.576 um) no column holds two pins.
# The pins step over the M7 strap pairs.
export POST_PDN_TCL     = $(FLOW_SCRIPTS)/top_port_pins.tcl
export PORT_NET_WIDTH   = 0.16
export PORT_NET_SPACING = 0.072
export PORT_PIN_TRACKS  = 9
export PORT_PIN_LENGTH  = 0.48
export PORT_CELL_ROWS   = 8
export PORT_CELL_GAP    = 1
export PORT_CELL_SHIFT_COST = 20
export PORT_OUTPUT_BUFFER = BUFx6f_ASAP7_75t_L
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
# Global routing counts M7 over a hardened block as closed while M7 is the top
# routing layer, however free it is (total M7 capacity 654,750 with the slices
# placed, the area beside them alone, against 3,046,941 without them; with M8
# as the top layer, 1,657,956). M8 is therefore a routing layer too. Beside
# its 2.0 um supply straps (pairs at 12.5 um) M8 wants 1.0 um of spacing over
# a parallel run of 1.8 um, which global routing does not model: with the
# platform's reduction it placed signals there, and the first detailed-route
# pass of run top_m8 gave 820 short markers on M8. Of each 12.5 um, 4.5 um
# stay usable against about 8.5 um that global routing counts, so M8 is
# reduced by half (GRT_LAYER_ADJUSTMENTS). Closed entirely, the unit's global
# route overflowed and dropped the port-net rule net by net (GRT-0273).
export MAX_ROUTING_LAYER = M8
export GRT_LAYER_ADJUSTMENTS = M8 0.5
export SLICE_ROW_OBSTRUCTIONS = 1
# At each edge pin the detailed router took an access point beside the pin's
# centre and stepped up to M8, and global routing sent port nets sideways on
# M6 between the die edge and the slice rows (run top_m8: 2,054 markers with
# the port nets routed alone). The pins' centres lie on a grid of three M7
# tracks, M7's tracks are put through them at that pitch (0.192 um), M8 is
# closed over the pins, and each port net's guide is its pin's M7 column
# (port_access.tcl, design review row I15).
export PORT_PIN_ACCESS  = 1
export PORT_PIN_GRID    = 3
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/drt_settings.tcl
# Detailed routing keeps signals on M2 to M7: global routing's M8 guides move
# to M6 before it (drt_settings.tcl, guide_layers.tcl), as the repair round's
# route of run top_repair did, so that the flow's one detailed route gives the
# final wires.
export SIGNAL_TOP_LAYER = M7
export SIGNAL_GUIDE_LAYER = M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 64 to 67 are the top's own. The exit flops that follow each slice
# chain (scan_out[63:0] in the RTL) stay plain, since their D input carries
# the slice chain in shift. Flops of the TAP and the reset synchronizers have
# asynchronous resets and no scan twin.
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CLOCKS      = clk pclk
export SCAN_EXCLUDE     = scan_out*
export SCAN_FIRST_CHAIN = 64
export SCAN_CHAIN_COUNT = 4
export SCAN_AVOID_END   = *first_sync_reg*
# The four chains are cut to equal counts over both clocks, so one of them
# passes from clk to pclk through a lockup latch (scan_stitch.tcl), the
# latch of the RTL's lockup_latch.
export SCAN_LOCKUP_LATCH = DLLx1_ASAP7_75t_L
# The top's own chains end on scan_out ports that the RTL ties low; stitching
# removes the tie cells and buffers that then drive nothing (tie_offs.tcl).
export SCAN_TIE_OFFS    = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The placer's 10% overflow leaves a few hundred cells on top of the slices,
# pulled there by the north and south pins. A 2% target did not converge, and
# legalizing them across a slice row took over ten minutes, so top_place.tcl
# moves them to the spine edge before repair and legalizing. Routability mode
# is off because its estimate counts the slices' blocked M1 to M6 as
# congestion.
export PLACE_DENSITY    = 0.55
# Timing-driven placement stopped in its buffering (RSZ-2008, wire step
# options empty, on inverters that drive a slice pin in all eight slices)
# once the slice views held their pins to the slice's input transition, so
# placement is wirelength-driven and repair after it sees the timing.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_settings.tcl
# Design repair at placement sees test_mode, which the flow's mode holds at 0
# (resize_settings.tcl; design review row I21).
export PRE_RESIZE_TCL   = $(FLOW_SCRIPTS)/resize_settings.tcl
export POST_RESIZE_TCL  = $(FLOW_SCRIPTS)/resize_done.tcl
export FLOW_CASE_PORTS  = test_mode
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/top_place.tcl
# A tie cell more than FLOW_TIE_DISTANCE um from a load moves onto it before
# design repair and legalizing (top_place.tcl, tie_offs.tcl).
export FLOW_TIE_DISTANCE = 20
export HOLD_SLACK_MARGIN = 20
export SKIP_LAST_GASP   = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL     = $(FLOW_SCRIPTS)/post_cts.tcl
# The tree builder crashed with a macro clustering size of one (signal 11 in
# writeClockNetsToDb), so each slice clock pin gets its own buffer after the
# tree is built.
export PRE_CTS_TCL      = $(FLOW_SCRIPTS)/cts_settings.tcl
export CTS_BUF_LIST     = BUFx12_ASAP7_75t_L
export SLICE_CLOCK_BUFFERS = 1

# Each slice clock pin ends a branch of driver and last stage 1.5 um apart,
# with the balancing delay ahead of the driver, and is delayed until the
# slice's registers (its Liberty insertion delay) meet the top registers'
# mean arrival.
export SLICE_CLOCK_LAST = BUFx12_ASAP7_75t_L
export SLICE_CLOCK_DRIVER = BUFx12_ASAP7_75t_L
export SLICE_CLOCK_DELAY = BUFx2_ASAP7_75t_L
export SLICE_CLOCK_OFFSET = 1.5
export SLICE_CLOCK_BALANCE = 1
export SLICE_CLOCK_LIBERTY = $(SLICE_VIEWS)/tcu_slice_slow.lib

# After the tree: leaves whose registers span more than 60 um get copies of
# their buffer for runs of 30 um; gates whose clock pins see more than 40 ps
# at SS (about 30 ps at TT, where sign-off allows 60) are sized up; the pclk
# tree is delayed to the clk registers' latency, since shift runs the two in
# phase; the slices' scan_en gets a net of its own from the port;
# repair_design then buffers the new nets and the long spine nets before
# timing repair.
export CLOCK_LEAF_SPAN  = 60
export CLOCK_LEAF_GROUP = 30
export CLOCK_GATE_MAX_SLEW = 40
export PCLK_BALANCE     = 1
export SCAN_EN_SLICE_BUFFER = BUFx12_ASAP7_75t_R
export POST_CTS_REPAIR_DESIGN = 1

# Margins
# The first full pass met the flow's own hold margin of 10 ps after the tree
# and missed sign-off's hold by 0.7 ps at FF, and missed setup by 19.5 ps at
# SS; the spine nets came out of routing with up to 862 ps of slew at a slice
# pin, against Liberty's 320 ps. Repair now aims 20 ps inside both checks and
# 25% inside the slew and capacitance limits. Setup aims 30 ps inside: run
# top_access met the 20 ps margin at global route and read +1.1 ps at
# sign-off, and the detailed route now takes the nets that global routing put
# on M8 down to M6.
export ROUTE_HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 30

# Scan chain links take half that margin: on the trial of the new pin plan,
# 1,994 of the tree step's 2,415 hold buffers sat on links from one flop's QN
# to the next one's SI, where the 11 ps that the first pass lost between
# the flow and sign-off is the whole risk (scan_link_hold.tcl).
export SCAN_LINK_HOLD_MARGIN = 10

# Shift mode is repaired in its own constraints after the flow's own repair
# (shift_hold.tcl), at the common margin: the flow's mode leaves test_mode,
# the resets and the clk and pclk pair timed otherwise than sign-off's shift
# mode, where the first full pass read hold 93.7 ps short before its repair
# round, and the slice of run slice_s96 missed on scan_en alone.
export SHIFT_HOLD_MARGIN = 20
export SLEW_MARGIN      = 25
export CAP_MARGIN       = 25

# ----------------------------------------------------------------------------
# Routing and final stages
# ----------------------------------------------------------------------------
# The slices' GDS goes into the unit's. Their SRAMs have no layout of their
# own in the kit, so the merge allows those cells empty. M8 and M9 carry only
# the supply and have no resistance in the platform, which stops the final
# report's drop analysis (PSM-0021) until they get the extraction rules'.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_settings.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_scan_links.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_layer_rc.tcl
export ADDITIONAL_GDS   = $(SLICE_GDS)
export GDS_ALLOW_EMPTY  = fakeram.*

# The threshold-voltage stage on the routed unit (top_vt_eco.tcl) may give a
# leaf clock buffer its SLVT twin. The final report and GDS after that stage
# read the flavour's Liberty, LEF and layout (TOP_SLVT_CELLS = 1, set by the
# make targets of those steps alone). The stages before it never load the
# flavour, so that no repair can pick it.
ifeq ($(TOP_SLVT_CELLS),1)
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_GDS  += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export SLOW_LIB_FILES  += $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T))
export FAST_LIB_FILES  += $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T))
endif
