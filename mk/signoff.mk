# ============================================================================
# signoff.mk  Full rebuild to GDS and sign-off of both levels
# ============================================================================

SIGNOFF_CORES      ?= 8
# Flags of both sign-off runs of the target, for example --release. The
# command takes --record only in a run of its own, never with --release.
SIGNOFF_FLAGS      ?=
# The slice's sign-off runs beside the unit's flow, whose synthesis,
# floorplan and placement use few of the flow's threads; the unit's sign-off
# runs beside the project scripts.
SIGNOFF_SLICE_JOBS ?= 2
SIGNOFF_SLICE_ECO_JOBS ?= 4
SIGNOFF_TOP_JOBS   ?= 8
SIGNOFF_LOGS       := build/signoff_logs

.PHONY: signoff signoff-build signoff-slice signoff-top signoff-scripts
.PHONY: signoff-slice-eco signoff-top-eco signoff-eco-scripts

# Release 1.0 from a clean tree, its leakage ECO, the command at each level
# of the ECO, the project's own checks on the ECO's databases and the views
# of release 1.1. Every step runs even when an earlier one failed (a step
# whose inputs are missing then fails too), and the summary lists each
# step's result and times in $(SIGNOFF_LOGS)/steps.txt.
#   1. release 1.0: the slice to its views, then the unit's build (flow and
#      ECOs);
#   2. the slice's ECO and its views, once the unit's database is complete;
#   3. the slice's sign-off, beside the unit's ECO;
#   4. the unit's sign-off, which needs the slice's verdict, beside the
#      project scripts;
#   5. the views and their read-back, which read the unit's sign-off
#      parasitics and the scripts' test views.
# The release 1.0 configurations' sign-off is a target of its own
# (signoff-slice, signoff-top).
SIGNOFF_STEP        = step() { name=$$1; shift; echo "START $$name $$(date -u +%FT%TZ)" >> $(SIGNOFF_LOGS)/steps.txt; \
                        if "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; then result=PASS; else result=FAIL; fi; \
                        echo "$$result $$name $$(date -u +%FT%TZ)" >> $(SIGNOFF_LOGS)/steps.txt; \
                        tail -3 $(SIGNOFF_LOGS)/$$name.log; test $$result = PASS; }
signoff:
	$(MAKE) -f mk/flow.mk clean-flow
	rm -rf $(SIGNOFF_LOGS) build/eco build/signoff/tcu_slice_eco build/signoff/tcu_eco && mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff of commit $$(git rev-parse HEAD), SIGNOFF_CORES=$(SIGNOFF_CORES), SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'" \
	    | tee $(SIGNOFF_LOGS)/steps.txt
	@$(SIGNOFF_STEP); status=0; \
	step slice-views $(MAKE) -f mk/flow.mk slice-views FLOW_CORES=$(SIGNOFF_CORES) || status=1; \
	step signoff-build $(MAKE) --no-print-directory signoff-build || status=1; \
	step eco-slice $(MAKE) --no-print-directory eco-slice ECO_CORES=$(SIGNOFF_CORES) || status=1; \
	step eco-slice-views $(MAKE) --no-print-directory eco-slice-views ECO_CORES=$(SIGNOFF_CORES) || status=1; \
	step signoff-slice-eco $(MAKE) --no-print-directory signoff-slice-eco & slice=$$!; \
	step eco-top $(MAKE) --no-print-directory eco-top ECO_CORES=$(SIGNOFF_ECO_CORES) || status=1; \
	wait $$slice || status=1; \
	step signoff-top-eco $(MAKE) --no-print-directory signoff-top-eco & top=$$!; \
	step signoff-scripts $(MAKE) --no-print-directory signoff-eco-scripts || status=1; \
	wait $$top || status=1; \
	for view_step in views views-check views-check-test; do \
	  step $$view_step $(MAKE) --no-print-directory $$view_step VIEWS_JOBS=4 $(SIGNOFF_ECO_VIEWS) || status=1; \
	done; \
	cat $(SIGNOFF_LOGS)/steps.txt; exit $$status

# The unit's flow now gives its final wires in one detailed route (signals
# kept off M8 before it, tie cells and test_mode mended at placement), so the
# repair round on the routed unit (make top-eco, a second full detailed route
# of about two hours) runs only with TOP_ECO = 1.
TOP_ECO            ?= 0
# Two ECOs on the routed unit follow, each on sign-off's extraction of the
# database before it: slew repair with a route of the changed nets alone
# (make top-slew-eco), then the threshold-voltage swap on setup paths
# (make top-vt-eco), which moves no cell and no wire.
signoff-build:
	$(MAKE) -f mk/flow.mk slice-views FLOW_CORES=$(SIGNOFF_CORES)
	$(MAKE) -f mk/flow.mk top-final FLOW_CORES=$(SIGNOFF_CORES)
	signoff run signoff/tcu.toml --only parasitics --out build/signoff/tcu_parasitics
ifeq ($(TOP_ECO),1)
	$(MAKE) -f mk/flow.mk top-eco FLOW_CORES=$(SIGNOFF_CORES) ECO_PARASITICS=build/signoff/tcu_parasitics/parasitics
	signoff run signoff/tcu.toml --only parasitics --out build/signoff/tcu_parasitics
endif
	$(MAKE) -f mk/flow.mk top-slew-eco FLOW_CORES=$(SIGNOFF_CORES) SLEW_PARASITICS=build/signoff/tcu_parasitics/parasitics
	signoff run signoff/tcu.toml --only parasitics --out build/signoff/tcu_parasitics
	$(MAKE) -f mk/flow.mk top-vt-eco FLOW_CORES=$(SIGNOFF_CORES) VT_PARASITICS=build/signoff/tcu_parasitics/parasitics

signoff-slice:
	signoff run signoff/tcu_slice.toml -j $(SIGNOFF_SLICE_JOBS) $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/tcu.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS)

# The ECO's sign-off. The slice's runs beside the unit's ECO, which uses the
# other threads.
SIGNOFF_ECO_CORES  ?= 10
signoff-slice-eco:
	signoff run signoff/tcu_slice_eco.toml -j $(SIGNOFF_SLICE_ECO_JOBS) $(SIGNOFF_FLAGS)

signoff-top-eco:
	signoff run signoff/tcu_eco.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS)

# Targets that the command does not measure, each with its bad-input case
SIGNOFF_SCRIPTS    := floorplan-checks vt-share vt-share-test xsim netsim netsim-test \
                      flat-timing flat-timing-test clock-boundary clock-boundary-test \
                      idle-power idle-power-test

signoff-scripts:
	@status=0; for check in $(SIGNOFF_SCRIPTS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check VT_SLICE_ODB=build/flow/tcu_slice/results/asap7/tcu_slice/base/6_final.odb \
	      VT_TOP_ODB=build/flow/tcu/results/asap7/tcu/base/6_final.odb || { echo "FAIL $$check"; status=1; }; \
	done; exit $$status

# The same scripts on the ECO's databases, with the idle ratio at SS too, the
# threshold mix by cell class and the slew on the unit's port nets. The
# port nets read the ECO's extraction of the release unit, whose wires the
# swaps keep.
ECO_RESULTS_SLICE  := build/flow/tcu_slice/results/asap7/tcu_slice/eco
ECO_RESULTS_TOP    := build/flow/tcu/results/asap7/tcu/eco
SIGNOFF_ECO_VARS   := FLOW_VARIANT=eco NETSIM_VARIANT=eco NETSIM_DIR=build/netsim/eco \
                      REPORT_VARIANT=eco REPORT_DIR=build/reports/eco \
                      VT_SLICE_ODB=$(ECO_RESULTS_SLICE)/6_final.odb VT_TOP_ODB=$(ECO_RESULTS_TOP)/6_final.odb \
                      PORT_SLEW_SPEF=build/signoff/tcu_release_parasitics/parasitics/SS.spef
SIGNOFF_ECO_SCRIPTS := $(SIGNOFF_SCRIPTS) idle-power-slow vt-mix vt-mix-test port-slew port-slew-test \
                      eco-floors-test eco-apply-test
SIGNOFF_ECO_VIEWS  := UNIT_ODB=$(ECO_RESULTS_TOP)/6_final.odb SLICE_ODB=$(ECO_RESULTS_SLICE)/6_final.odb \
                      UNIT_SIGNOFF_DIR=build/signoff/tcu_eco SLICE_SIGNOFF_DIR=build/signoff/tcu_slice_eco

signoff-eco-scripts:
	@status=0; for check in $(SIGNOFF_ECO_SCRIPTS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_ECO_VARS) || { echo "FAIL $$check"; status=1; }; \
	done; exit $$status

.PHONY: floorplan-checks
floorplan-checks: slice-floorplan-check top-floorplan-check
