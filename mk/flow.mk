# ============================================================================
# flow.mk  Implementation targets per level and stage
# ============================================================================

FLOW_HOME          ?= /opt/orfs/flow
FLOW_WORK          := $(CURDIR)/build/flow
FLOW_CORES         ?= 8
FLOW_VARIANT       ?= base
MODES              := func shift capture mbist

# The platform sets DONT_USE_CELLS with '=', so it is given on the command line.
# DFFHQx4 has no scan twin and stays out of the netlist.
FLOW_DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS                = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                      FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
                      NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
OPENROAD            = openroad -no_init -threads $(FLOW_CORES) -exit

SLICE_CONFIG       := $(CURDIR)/flow/tcu_slice/config.mk
TOP_CONFIG         := $(CURDIR)/flow/tcu/config.mk
SLICE_WORK         := $(FLOW_WORK)/tcu_slice
TOP_WORK           := $(FLOW_WORK)/tcu
SLICE_RESULTS      := $(SLICE_WORK)/results/asap7/tcu_slice/$(FLOW_VARIANT)
SLICE_REPORTS      := $(SLICE_WORK)/reports/asap7/tcu_slice/$(FLOW_VARIANT)
TOP_RESULTS        := $(TOP_WORK)/results/asap7/tcu/$(FLOW_VARIANT)
TOP_REPORTS        := $(TOP_WORK)/reports/asap7/tcu/$(FLOW_VARIANT)
SLICE_VIEWS        := $(SLICE_WORK)/views/$(FLOW_VARIANT)
SLICE_ORFS          = $(ORFS) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK)

# ----------------------------------------------------------------------------
# Slice stages
# ----------------------------------------------------------------------------
.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-cts slice-views
slice-synth:
	$(SLICE_ORFS) synth
	python3 scripts/cell_report.py $(SLICE_REPORTS)/synth_stat.txt > $(SLICE_REPORTS)/cells.txt
	cat $(SLICE_REPORTS)/cells.txt

slice-floorplan: slice-synth
	$(SLICE_ORFS) floorplan

slice-gpl: slice-floorplan
	$(SLICE_ORFS) $(SLICE_RESULTS)/3_3_place_gp.odb

slice-place: slice-floorplan
	$(SLICE_ORFS) place

# Each corner's Liberty is written in a session of its own. CI takes the views
# from the global placement, which is enough for the top's black box. The
# routed slice's views read the SPEF of its final report.
SLICE_VIEW_STAGE   ?= 6_final
SLICE_VIEW_TARGET   = $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),slice-final,$(if $(filter 3_place,$(SLICE_VIEW_STAGE)),slice-place,slice-gpl))
# Each input pin of a view gets the transition that the slice's own
# constraints give it at that corner as its max_transition, but no less than
# a floor that the unit's repair can reach with a buffer beside the pin.
SLICE_PIN_FLOOR_slow    = 50
SLICE_PIN_FLOOR_typical = 40
SLICE_PIN_FLOOR_fast    = 30
SLICE_VIEW_ENV      = VIEW_ODB=$(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb \
                      $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef) \
                      VIEW_SDC=constraints/tcu_slice.sdc FLOW_HOME=$(FLOW_HOME)
define SLICE_VIEWS_WRITE
	mkdir -p $(SLICE_VIEWS)
	for view in slow:$(SLICE_PIN_FLOOR_slow) typical:$(SLICE_PIN_FLOOR_typical) fast:$(SLICE_PIN_FLOOR_fast); do \
	    corner=$${view%%:*}; \
	    VIEW_CORNER=$$corner VIEW_DIR=$(SLICE_VIEWS) $(SLICE_VIEW_ENV) \
	    $(OPENROAD) flow/scripts/slice_views.tcl > $(SLICE_REPORTS)/views_$$corner.log 2>&1 || exit 1; \
	    VIEW_CORNER=$$corner VIEW_LIMITS=$(SLICE_VIEWS)/tcu_slice_$$corner.limits $(SLICE_VIEW_ENV) \
	    VIEW_LIMIT_FLOOR=$${view#*:} \
	    $(OPENROAD) flow/scripts/slice_pin_limits.tcl > $(SLICE_REPORTS)/pin_limits_$$corner.log 2>&1 || exit 1; \
	    python3 scripts/liberty_pin_limits.py $(SLICE_VIEWS)/tcu_slice_$$corner.lib $(SLICE_VIEWS)/tcu_slice_$$corner.limits \
	        $(SLICE_VIEWS)/tcu_slice_$$corner.lib.tmp || exit 1; \
	    mv $(SLICE_VIEWS)/tcu_slice_$$corner.lib.tmp $(SLICE_VIEWS)/tcu_slice_$$corner.lib; \
	done
endef

slice-views: $(SLICE_VIEW_TARGET)
	$(SLICE_VIEWS_WRITE)

# Views of a database that another target has built, such as a variant's
# 6_final written by an ECO
.PHONY: slice-views-only
slice-views-only:
	$(SLICE_VIEWS_WRITE)

# The Liberty patch must take a full set of limits and reject a missing pin,
# a limit on an output and a view that already has limits.
PIN_LIMITS_CASES := build/cases/pin_limits
.PHONY: pin-limits-test
pin-limits-test:
	mkdir -p $(PIN_LIMITS_CASES)
	python3 scripts/liberty_pin_limits.py --supplies VDD tests/cases/pin_limits_block.lib \
	    tests/cases/pin_limits_good.limits $(PIN_LIMITS_CASES)/good.lib
	test "$$(grep -c 'max_transition' $(PIN_LIMITS_CASES)/good.lib)" -eq 3
	! python3 scripts/liberty_pin_limits.py --supplies VDD tests/cases/pin_limits_block.lib \
	    tests/cases/pin_limits_missing.limits $(PIN_LIMITS_CASES)/missing.lib
	! python3 scripts/liberty_pin_limits.py --supplies VDD tests/cases/pin_limits_block.lib \
	    tests/cases/pin_limits_output.limits $(PIN_LIMITS_CASES)/output.lib
	! python3 scripts/liberty_pin_limits.py --supplies VDD $(PIN_LIMITS_CASES)/good.lib \
	    tests/cases/pin_limits_good.limits $(PIN_LIMITS_CASES)/twice.lib
	@echo "pin-limits-test: PASS"

# ----------------------------------------------------------------------------
# Clock tree, routing and views of the slice
# ----------------------------------------------------------------------------
# Each stage keeps its database, and the tree before repair is kept as
# 4_1_tree.odb. The stages run from the database of the one before, so a
# stage whose settings changed is rerun with its do- target alone.
SLICE_LATE_ORFS     = $(SLICE_ORFS) SKIP_REPORT_METRICS=1 TREE_SNAPSHOT=1

.PHONY: slice-grt slice-route slice-final slice-spef slice-route-timing
slice-cts: slice-place
	$(SLICE_LATE_ORFS) cts

slice-grt: slice-cts
	$(SLICE_LATE_ORFS) grt

slice-route: slice-grt
	$(SLICE_LATE_ORFS) route

slice-final: slice-route
	$(SLICE_LATE_ORFS) finish

# Hold repair on the routed slice in shift mode, in place: the routed
# database is kept as 6_1_fill_pre_eco.odb, the patched one becomes
# 6_1_fill.odb, and the flow writes the final report and GDS again from it.
# The round times the slice on the parasitics of a sign-off run of the routed
# database (SLICE_ECO_PARASITICS, from signoff run --only parasitics).
SLICE_ECO_PARASITICS ?= build/signoff/tcu_slice_parasitics/parasitics
.PHONY: slice-eco
slice-eco:
	test -f $(SLICE_RESULTS)/6_1_fill_pre_eco.odb || cp $(SLICE_RESULTS)/6_1_fill.odb $(SLICE_RESULTS)/6_1_fill_pre_eco.odb
	ECO_INPUT=$(SLICE_RESULTS)/6_1_fill_pre_eco.odb ECO_OUTPUT=$(SLICE_RESULTS)/6_1_fill.odb \
	    ECO_SPEF_SLOW=$(SLICE_ECO_PARASITICS)/SS.spef ECO_SPEF_FAST=$(SLICE_ECO_PARASITICS)/FF.spef \
	    ECO_SDC=constraints/tcu_slice.sdc ECO_REPORT=$(SLICE_REPORTS)/eco_drc.rpt ECO_HOLD_MARGIN=5 ECO_NEIGHBOUR=1.0 \
	    ECO_DONT_USE='$(FLOW_DONT_USE)' FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) flow/scripts/slice_eco.tcl > $(SLICE_REPORTS)/eco.log 2>&1 || { tail -20 $(SLICE_REPORTS)/eco.log; exit 1; }
	grep '^ECO' $(SLICE_REPORTS)/eco.log
	$(SLICE_LATE_ORFS) do-6_report do-gds

# Final report and GDS of a variant whose 6_1_fill.odb an ECO wrote
.PHONY: slice-finish-only top-finish-only
slice-finish-only:
	$(SLICE_LATE_ORFS) do-6_report do-gds

top-finish-only:
	$(TOP_FINAL_ORFS) do-6_report do-gds

# Parasitics of a stage: a repeated global route for 5_1_grt, else extraction.
# slice-route-timing reads them with ROUTE_SPEF=1, else it estimates from the
# placement.
ROUTE_STAGE        ?= 5_1_grt
slice-spef:
	SPEF_ODB=$(SLICE_RESULTS)/$(ROUTE_STAGE).odb SPEF_GLOBAL=$(if $(filter 5_1_grt,$(ROUTE_STAGE)),1,0) \
	    SPEF_FILE=$(SLICE_RESULTS)/$(ROUTE_STAGE).spef SDC_FILE=constraints/tcu_slice.sdc SDC_MODE=flow \
	    FLOW_HOME=$(FLOW_HOME) $(OPENROAD) flow/scripts/route_parasitics.tcl > $(SLICE_REPORTS)/spef_$(ROUTE_STAGE).log 2>&1

slice-route-timing:
	for mode in $(MODES); do \
	    SDC_MODE=$$mode FLOW_HOME=$(FLOW_HOME) FLOW_ODB=$(SLICE_RESULTS)/$(ROUTE_STAGE).odb CLOCK_TREE_BUILT=1 \
	    $(if $(ROUTE_SPEF),FLOW_SPEF=$(SLICE_RESULTS)/$(ROUTE_STAGE).spef) SDC_FILE=constraints/tcu_slice.sdc \
	    $(OPENROAD) flow/scripts/mode_timing.tcl > $(SLICE_REPORTS)/timing_$(ROUTE_STAGE)_$$mode.log 2>&1 || exit 1; \
	    grep '^MODE\|^CORNER' $(SLICE_REPORTS)/timing_$(ROUTE_STAGE)_$$mode.log; \
	done

# ----------------------------------------------------------------------------
# Top stages
# ----------------------------------------------------------------------------
TOP_ORFS            = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) SLICE_VIEWS=$(SLICE_VIEWS)

.PHONY: top-synth top-floorplan top-place
top-synth: slice-views
	$(TOP_ORFS) synth
	python3 scripts/cell_report.py $(TOP_REPORTS)/synth_stat.txt > $(TOP_REPORTS)/cells.txt
	cat $(TOP_REPORTS)/cells.txt

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

TOP_LATE_ORFS       = $(TOP_ORFS) SKIP_REPORT_METRICS=1 TREE_SNAPSHOT=1
# Final report and GDS of a database that may hold SLVT leaf clock buffers
# (top-vt-eco and later)
TOP_FINAL_ORFS      = $(TOP_LATE_ORFS) TOP_SLVT_CELLS=1

.PHONY: top-cts top-grt top-route top-final
top-cts: top-place
	$(TOP_LATE_ORFS) cts

top-grt: top-cts
	$(TOP_LATE_ORFS) grt

top-route: top-grt
	$(TOP_LATE_ORFS) route

top-final: top-route
	$(TOP_LATE_ORFS) finish

# Repair round on the routed unit, in place: the routed database is kept as
# 6_1_fill_pre_eco.odb, the patched one becomes 6_1_fill.odb, and the flow
# writes the final report and GDS again from it. The round times the unit on
# the parasitics of a sign-off run of the routed database (ECO_PARASITICS,
# for example from signoff run --only parasitics), so it runs after one.
# ECO_GRT_ADJUSTMENTS repeats the unit configuration's GRT_LAYER_ADJUSTMENTS.
# ECO_DRT_END_ITER bounds the round's detailed route at ten passes (the
# flow's route of run top_access converged in seven).
# ECO_FULL_ROUTE = 1 routes every signal net again from its guides, since the
# router, keeping untouched nets' wires, stopped on one of them (DRT-1231).
# The hold margin is 5 ps: on run top_access the round's worst hold slack
# before repair (+5.7 ps at FF, a scan input) equalled sign-off's, so the
# margin has no gap between the two to cover, and a margin of 15 ps added 401
# buffers on scan inputs that sign-off and flat timing did not need, which
# more than doubled the nets that the round routes again.
ECO_PARASITICS     ?= build/signoff/tcu_parasitics/parasitics
.PHONY: top-eco
top-eco:
	test -f $(TOP_RESULTS)/6_1_fill_pre_eco.odb || cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill_pre_eco.odb
	ECO_INPUT=$(TOP_RESULTS)/6_1_fill_pre_eco.odb ECO_OUTPUT=$(TOP_RESULTS)/6_1_fill.odb ECO_GUIDES=$(TOP_RESULTS)/route.guide \
	    ECO_SPEF_SLOW=$(ECO_PARASITICS)/SS.spef ECO_SPEF_FAST=$(ECO_PARASITICS)/FF.spef \
	    ECO_SDC=constraints/tcu.sdc ECO_VIEWS=$(SLICE_VIEWS) ECO_REPORT=$(TOP_REPORTS)/eco \
	    ECO_HOLD_MARGIN=5 ECO_SETUP_MARGIN=15 ECO_SLEW_MARGIN=20 ECO_CLOCK_SLEW=65 ECO_CLOCK_GROUP=20 ECO_CLOCK_LATE=40 ECO_CLOCK_SPAN=60 ECO_GRT_ADJUSTMENTS='M8 0.5' ECO_DRT_END_ITER=10 ECO_FULL_ROUTE=1 ECO_CASE_PORTS=test_mode ECO_TIE_DISTANCE=20 ECO_DONT_USE='$(FLOW_DONT_USE)' \
	    FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) flow/scripts/top_eco.tcl > $(TOP_REPORTS)/eco.log 2>&1 || { tail -20 $(TOP_REPORTS)/eco.log; exit 1; }
	grep '^ECO\|^worst slack' $(TOP_REPORTS)/eco.log
	$(TOP_LATE_ORFS) do-6_report do-gds

# Slew repair on the routed unit, in place: the routed database is kept as
# 6_1_fill_pre_slew.odb. The repair round's script runs with its design repair
# alone, on sign-off's extraction (SLEW_PARASITICS). Sign-off of the flow's
# routed unit of run top_one_route found two pins over 320 ps at SS on nets of
# 92 and 123 um that the flow's estimate had left under its margin. A route of
# the changed nets alone read 630 rectangle-only markers on the kept M7 port
# wires after its first pass, as in run top_repair (design review row I23),
# so every signal net is routed again from its guides (ECO_FULL_ROUTE). Since
# every wire then changes, setup and hold are repaired too, at 10 and 5 ps.
SLEW_PARASITICS    ?= build/signoff/tcu_parasitics/parasitics
.PHONY: top-slew-eco
top-slew-eco:
	test -f $(TOP_RESULTS)/6_1_fill_pre_slew.odb || cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill_pre_slew.odb
	ECO_INPUT=$(TOP_RESULTS)/6_1_fill_pre_slew.odb ECO_OUTPUT=$(TOP_RESULTS)/6_1_fill.odb ECO_GUIDES=$(TOP_RESULTS)/route.guide \
	    ECO_SPEF_SLOW=$(SLEW_PARASITICS)/SS.spef ECO_SPEF_FAST=$(SLEW_PARASITICS)/FF.spef \
	    ECO_SDC=constraints/tcu.sdc ECO_VIEWS=$(SLICE_VIEWS) ECO_REPORT=$(TOP_REPORTS)/slew_eco \
	    ECO_HOLD_MARGIN=5 ECO_SETUP_MARGIN=10 ECO_SLEW_MARGIN=10 ECO_CLOCK_SLEW=1000 ECO_CLOCK_GROUP=20 ECO_CLOCK_LATE=1000 ECO_CLOCK_SPAN=60 \
	    ECO_GRT_ADJUSTMENTS='M8 0.5' ECO_DRT_END_ITER=10 ECO_FULL_ROUTE=1 ECO_CASE_PORTS=test_mode ECO_TIE_DISTANCE=20 \
	    ECO_DONT_USE='$(FLOW_DONT_USE)' FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) flow/scripts/top_eco.tcl > $(TOP_REPORTS)/slew_eco.log 2>&1 || { tail -20 $(TOP_REPORTS)/slew_eco.log; exit 1; }
	grep '^ECO\|^worst slack' $(TOP_REPORTS)/slew_eco.log
	$(TOP_LATE_ORFS) do-6_report do-gds

# Threshold-voltage swap on the routed unit, in place: the routed database is
# kept as 6_1_fill_pre_vt.odb, and RVT cells on setup paths under
# VT_SETUP_TARGET ps at SS, on sign-off's extraction, take their LVT twins
# (top_vt_eco.tcl). A clk port register clocked more than VT_PORT_SKEW ps
# after the port registers' mean at SS has its leaf buffer, where that buffer
# clocks it alone, swapped for the SLVT twin. Sign-off allows 58.8 ps. On the
# database of run release_1_2b the stage's own search read the one late
# register at +63.0 ps from 302 registers' mean, and sign-off at +62.6 ps from
# 296; at 50 ps the stage also takes registers that are near the limit
# without crossing it. No cell moves and no wire changes, so the flow only
# writes the final report and GDS again.
VT_PARASITICS      ?= build/signoff/tcu_parasitics/parasitics
VT_SETUP_TARGET    ?= 10
VT_HOLD_FLOOR      ?= 3
VT_PORT_SKEW       ?= 50
.PHONY: top-vt-eco
top-vt-eco:
	test -f $(TOP_RESULTS)/6_1_fill_pre_vt.odb || cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill_pre_vt.odb
	ECO_INPUT=$(TOP_RESULTS)/6_1_fill_pre_vt.odb ECO_OUTPUT=$(TOP_RESULTS)/6_1_fill.odb \
	    ECO_SPEF_SLOW=$(VT_PARASITICS)/SS.spef ECO_SPEF_FAST=$(VT_PARASITICS)/FF.spef \
	    ECO_SDC=constraints/tcu.sdc ECO_VIEWS=$(SLICE_VIEWS) \
	    ECO_SETUP_TARGET=$(VT_SETUP_TARGET) ECO_HOLD_FLOOR=$(VT_HOLD_FLOOR) ECO_PORT_SKEW=$(VT_PORT_SKEW) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) flow/scripts/top_vt_eco.tcl > $(TOP_REPORTS)/vt_eco.log 2>&1 || { tail -20 $(TOP_REPORTS)/vt_eco.log; exit 1; }
	grep '^VT-ECO' $(TOP_REPORTS)/vt_eco.log
	$(TOP_FINAL_ORFS) do-6_report do-gds

# Detailed route of the unit's port nets alone on its global-route database, a
# trial (flow/scripts/port_route_trial.tcl; TRIAL_GUIDES=straight replaces
# their guides, TRIAL_NETS limits the nets), with its markers counted.
TRIAL_DIR          ?= $(TOP_REPORTS)/port_route_trial
.PHONY: top-port-trial
top-port-trial:
	mkdir -p $(TRIAL_DIR)
	TRIAL_ODB=$(TOP_RESULTS)/5_1_grt.odb TRIAL_OUT=$(TRIAL_DIR) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) flow/scripts/port_route_trial.tcl > $(TRIAL_DIR)/trial.log 2>&1 || { tail -20 $(TRIAL_DIR)/trial.log; exit 1; }
	python3 scripts/drc_markers.py $(TRIAL_DIR)/port_route_drc.rpt

# The marker count reads a report of three markers, and stops on a report
# with a box in another format.
.PHONY: drc-markers-test
drc-markers-test:
	python3 scripts/drc_markers.py tests/fixtures/drc_markers_trial.rpt | grep -q '^MARKERS 3 '
	! python3 scripts/drc_markers.py tests/cases/drc_markers_bad.rpt
	@echo "drc-markers-test: PASS"

# ----------------------------------------------------------------------------
# Timing at placement, one session per mode
# ----------------------------------------------------------------------------
.PHONY: slice-timing top-timing
slice-timing:
	for mode in $(MODES); do \
	    SDC_MODE=$$mode FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(SLICE_RESULTS) SDC_FILE=constraints/tcu_slice.sdc \
	    $(OPENROAD) flow/scripts/mode_timing.tcl > $(SLICE_REPORTS)/timing_$$mode.log 2>&1 || exit 1; \
	    grep '^MODE' $(SLICE_REPORTS)/timing_$$mode.log; \
	done

top-timing:
	for mode in $(MODES); do \
	    SDC_MODE=$$mode FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(TOP_RESULTS) SDC_FILE=constraints/tcu.sdc \
	    EXTRA_LIBS="slow=$(SLICE_VIEWS)/tcu_slice_slow.lib fast=$(SLICE_VIEWS)/tcu_slice_fast.lib" \
	    $(OPENROAD) flow/scripts/mode_timing.tcl > $(TOP_REPORTS)/timing_$$mode.log 2>&1 || exit 1; \
	    grep '^MODE' $(TOP_REPORTS)/timing_$$mode.log; \
	done

# ----------------------------------------------------------------------------
# Congestion and pictures at placement
# ----------------------------------------------------------------------------
.PHONY: slice-review top-review
slice-review:
	QT_QPA_PLATFORM=offscreen REVIEW_ODB=$(SLICE_RESULTS)/3_place.odb REVIEW_DIR=$(SLICE_REPORTS)/review \
	    REVIEW_TOP_LAYER=M6 FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads $(FLOW_CORES) -gui -exit \
	    flow/scripts/place_review.tcl > $(SLICE_REPORTS)/review.log 2>&1

top-review:
	QT_QPA_PLATFORM=offscreen REVIEW_ODB=$(TOP_RESULTS)/3_place.odb REVIEW_DIR=$(TOP_REPORTS)/review \
	    REVIEW_TOP_LAYER=M7 FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads $(FLOW_CORES) -gui -exit \
	    flow/scripts/place_review.tcl > $(TOP_REPORTS)/review.log 2>&1


# ----------------------------------------------------------------------------
# Floorplan checks and supply points
# ----------------------------------------------------------------------------
.PHONY: slice-floorplan-check top-floorplan-check top-bump-sources
slice-floorplan-check:
	python3 scripts/check_floorplan.py --level tcu_slice --odb $(SLICE_RESULTS)/3_place.odb \
	    --synth $(SLICE_RESULTS)/1_synth.odb --config flow/tcu_slice/config.mk

top-floorplan-check:
	python3 scripts/check_floorplan.py --level tcu --odb $(TOP_RESULTS)/3_place.odb \
	    --slice-odb $(SLICE_RESULTS)/3_place.odb --config flow/tcu/config.mk

top-bump-sources:
	python3 scripts/bump_sources.py $(TOP_RESULTS)/2_floorplan.odb --out $(TOP_REPORTS)/bump_sources.toml

# ----------------------------------------------------------------------------
# Checks run in CI
# ----------------------------------------------------------------------------
.PHONY: ci-slice-gpl ci-floorplan-check ci-early-slice ci-early-top floorplan-check-test
ci-slice-gpl: slice-gpl

ci-floorplan-check: slice-gpl floorplan-check-test
	python3 scripts/check_floorplan.py --level tcu_slice --odb $(SLICE_RESULTS)/3_3_place_gp.odb \
	    --synth $(SLICE_RESULTS)/1_synth.odb --config flow/tcu_slice/config.mk

# The checker must reject a copy of the placed slice with SRAM A turned and
# rst_n on the south edge, on exactly those two checks.
floorplan-check-test: slice-gpl
	mkdir -p $(FLOW_WORK)/cases
	GOOD_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb BAD_ODB=$(FLOW_WORK)/cases/bad_slice.odb \
	    $(OPENROAD) tests/cases/floorplan_bad_slice.tcl > $(FLOW_WORK)/cases/bad_slice.log 2>&1
	! python3 scripts/check_floorplan.py --level tcu_slice --odb $(FLOW_WORK)/cases/bad_slice.odb \
	    --synth $(SLICE_RESULTS)/1_synth.odb --config flow/tcu_slice/config.mk > $(FLOW_WORK)/cases/bad_slice_check.log 2>&1
	test "$$(grep -c '^FAIL' $(FLOW_WORK)/cases/bad_slice_check.log)" = 2
	grep -q '^FAIL u_sram_a orientation' $(FLOW_WORK)/cases/bad_slice_check.log
	grep -q '^FAIL signal pin side' $(FLOW_WORK)/cases/bad_slice_check.log
	@echo "floorplan check rejects the bad slice: PASS"
	$(MAKE) -f mk/flow.mk outline-test

# The outline script must give the slice's die within the flow's die-area
# bound, and stop with FLW-0902 when the bound lies below that die.
OUTLINE_ENV = SYNTH_ODB=$(SLICE_RESULTS)/1_synth.odb OUTLINE_SCRIPT=flow/scripts/slice_outline.tcl \
              $(foreach v,CORE_UTILIZATION_TARGET SLICE_WIDTH_EXCESS, \
                $(v)=$(shell sed -n 's/^export $(v) *= *//p' flow/tcu_slice/config.mk))
OUTLINE_GOAL = $(shell sed -n 's/^export SLICE_DIE_AREA_MAX *= *//p' flow/tcu_slice/config.mk)
.PHONY: outline-test
outline-test:
	mkdir -p $(FLOW_WORK)/cases
	$(OUTLINE_ENV) SLICE_DIE_AREA_MAX=$(OUTLINE_GOAL) \
	    $(OPENROAD) tests/cases/outline_small_goal.tcl > $(FLOW_WORK)/cases/outline_goal.log 2>&1
	grep -q '^outline: 0 0 ' $(FLOW_WORK)/cases/outline_goal.log
	! $(OUTLINE_ENV) SLICE_DIE_AREA_MAX=12000 \
	    $(OPENROAD) tests/cases/outline_small_goal.tcl > $(FLOW_WORK)/cases/outline_small.log 2>&1
	grep -q 'FLW-0902' $(FLOW_WORK)/cases/outline_small.log
	! grep -q '^outline: ' $(FLOW_WORK)/cases/outline_small.log
	@echo "outline script stops above the die-area bound: PASS"

ci-early-slice: slice-gpl
	signoff run signoff/tcu_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb

ci-early-top:
	$(MAKE) -f mk/flow.mk top-synth SLICE_VIEW_STAGE=3_3_place_gp
	signoff run signoff/tcu.toml --early $(TOP_RESULTS)/1_2_yosys.v

.PHONY: clean-flow
clean-flow:
	rm -rf $(SLICE_WORK) $(TOP_WORK) $(FLOW_WORK)/cases
