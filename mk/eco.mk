# ============================================================================
# eco.mk  Release 1.1 leakage ECO on the release 1.0 databases
# ============================================================================

# The ECO works in the flow variant eco, on copies of the release 1.0
# results, so the release databases, views and GDS stay as built. It times
# each level on sign-off's extraction of its release database, which stays
# valid because a swap moves no cell and no wire.
ECO_CORES          ?= 8
ECO_WORK           := build/eco
ECO_SLICE_BASE     := build/flow/tcu_slice/results/asap7/tcu_slice/base
ECO_SLICE_RESULTS  := build/flow/tcu_slice/results/asap7/tcu_slice/eco
ECO_TOP_BASE       := build/flow/tcu/results/asap7/tcu/base
ECO_TOP_RESULTS    := build/flow/tcu/results/asap7/tcu/eco
ECO_SLICE_SPEF     := build/signoff/tcu_slice_release_parasitics
ECO_TOP_SPEF       := build/signoff/tcu_release_parasitics

# The unit flow repairs with a slew margin of 25%. The slice flow sets none,
# and its worst data slew is 264.9 ps against 320, so its swaps keep 10%.
ECO_SLICE_SLEW_MARGIN := 10
ECO_TOP_SLEW_MARGIN   := 25

ECO_RECOVERY        = python3 -u scripts/vt_recovery.py --jobs $(ECO_CORES) --flow-home $(FLOW_HOME)
ECO_APPLY           = openroad -no_init -threads 1 -exit flow/scripts/vt_recovery_apply.tcl

.PHONY: eco eco-slice eco-slice-views eco-top

eco: eco-slice eco-slice-views eco-top

# Copy of a level's release results, the routed database left out: the ECO
# writes its own 6_1_fill.odb, and the flow the final files from it.
define ECO_COPY
	rm -rf $(2) && mkdir -p $(2)
	find $(1) -maxdepth 1 -type f ! -name '6_*' -exec cp -p {} $(2)/ \;
	cp -p $(1)/6_1_fill.sdc $(2)/
endef

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
eco-slice:
	test -f $(ECO_SLICE_BASE)/6_final.odb
	test -f $(ECO_TOP_BASE)/6_final.odb || { echo "FAIL the unit's release database is not complete"; exit 1; }
	signoff run signoff/tcu_slice.toml --only parasitics --out $(ECO_SLICE_SPEF)
	$(call ECO_COPY,$(ECO_SLICE_BASE),$(ECO_SLICE_RESULTS))
	rm -rf $(ECO_WORK)/slice && mkdir -p $(ECO_WORK)
	set -o pipefail; $(ECO_RECOVERY) --level slice --odb $(ECO_SLICE_BASE)/6_final.odb --spef $(ECO_SLICE_SPEF)/parasitics \
	    --sdc constraints/tcu_slice --slew-margin $(ECO_SLICE_SLEW_MARGIN) --work $(ECO_WORK)/slice \
	    --swaps $(ECO_WORK)/slice_swaps.txt --summary $(ECO_WORK)/slice_summary.json \
	    | tee $(ECO_WORK)/slice_recovery.log
	ECO_INPUT=$(ECO_SLICE_BASE)/6_1_fill.odb ECO_OUTPUT=$(ECO_SLICE_RESULTS)/6_1_fill.odb \
	    ECO_SWAPS=$(ECO_WORK)/slice_swaps.txt $(ECO_APPLY) > $(ECO_WORK)/slice_apply.log 2>&1 \
	    || { tail -5 $(ECO_WORK)/slice_apply.log; exit 1; }
	grep '^VT-RECOVERY' $(ECO_WORK)/slice_apply.log
	$(MAKE) -f mk/flow.mk slice-finish-only FLOW_VARIANT=eco FLOW_CORES=$(ECO_CORES)

eco-slice-views:
	$(MAKE) -f mk/flow.mk slice-views-only FLOW_VARIANT=eco FLOW_CORES=$(ECO_CORES)

# ----------------------------------------------------------------------------
# Unit
# ----------------------------------------------------------------------------
# Its release hold slacks, the floors of its swaps, are read with the
# release slice views, and every later round with the ECO's.
eco-top:
	test -f $(ECO_TOP_BASE)/6_final.odb
	test -f build/flow/tcu_slice/views/eco/tcu_slice_slow.lib
	signoff run signoff/tcu.toml --only parasitics --out $(ECO_TOP_SPEF)
	$(call ECO_COPY,$(ECO_TOP_BASE),$(ECO_TOP_RESULTS))
	rm -rf $(ECO_WORK)/unit && mkdir -p $(ECO_WORK)
	set -o pipefail; $(ECO_RECOVERY) --level unit --odb $(ECO_TOP_BASE)/6_final.odb --spef $(ECO_TOP_SPEF)/parasitics \
	    --sdc constraints/tcu --views build/flow/tcu_slice/views/eco --release-views build/flow/tcu_slice/views/base \
	    --slew-margin $(ECO_TOP_SLEW_MARGIN) --work $(ECO_WORK)/unit \
	    --swaps $(ECO_WORK)/unit_swaps.txt --summary $(ECO_WORK)/unit_summary.json \
	    | tee $(ECO_WORK)/unit_recovery.log
	ECO_INPUT=$(ECO_TOP_BASE)/6_1_fill.odb ECO_OUTPUT=$(ECO_TOP_RESULTS)/6_1_fill.odb \
	    ECO_SWAPS=$(ECO_WORK)/unit_swaps.txt $(ECO_APPLY) > $(ECO_WORK)/unit_apply.log 2>&1 \
	    || { tail -5 $(ECO_WORK)/unit_apply.log; exit 1; }
	grep '^VT-RECOVERY' $(ECO_WORK)/unit_apply.log
	$(MAKE) -f mk/flow.mk top-finish-only FLOW_VARIANT=eco FLOW_CORES=$(ECO_CORES)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The floors must reject a swap of every LVT flop of the slice, and the swap
# script a list that names an RVT cell.
ECO_CASES          := $(ECO_WORK)/cases

.PHONY: eco-floors-test eco-apply-test
eco-floors-test:
	mkdir -p $(ECO_CASES)
	awk -F'\t' '$$1 == "cell" && $$4 == "flop" && $$3 ~ /_L$$/ { print $$2 }' \
	    $(ECO_WORK)/slice/round_0/func_SS.tsv > $(ECO_CASES)/all_flops.txt
	test -s $(ECO_CASES)/all_flops.txt
	! $(ECO_RECOVERY) --level slice --odb $(ECO_SLICE_BASE)/6_final.odb --spef $(ECO_SLICE_SPEF)/parasitics \
	    --sdc constraints/tcu_slice --slew-margin $(ECO_SLICE_SLEW_MARGIN) --work $(ECO_CASES)/slice \
	    --swaps $(ECO_CASES)/unused.txt --summary $(ECO_CASES)/unused.json \
	    --check $(ECO_CASES)/all_flops.txt > $(ECO_CASES)/all_flops.log 2>&1
	grep '^VT-RECOVERY FAIL' $(ECO_CASES)/all_flops.log
	grep -q '^VT-RECOVERY breach: .*: hold ' $(ECO_CASES)/all_flops.log
	@echo "leakage ECO floors reject a swap of every flop: PASS"

eco-apply-test:
	mkdir -p $(ECO_CASES)
	awk -F'\t' '$$1 == "cell" && $$3 ~ /_R$$/ { print $$2; exit }' $(ECO_WORK)/slice/round_0/func_SS.tsv \
	    > $(ECO_CASES)/rvt_cell.txt
	test -s $(ECO_CASES)/rvt_cell.txt
	! ECO_INPUT=$(ECO_SLICE_BASE)/6_1_fill.odb ECO_OUTPUT=$(ECO_CASES)/rvt_cell.odb ECO_SWAPS=$(ECO_CASES)/rvt_cell.txt \
	    $(ECO_APPLY) > $(ECO_CASES)/rvt_cell.log 2>&1
	grep -q 'FLW-0984' $(ECO_CASES)/rvt_cell.log
	test ! -e $(ECO_CASES)/rvt_cell.odb
	@echo "leakage ECO swap rejects an RVT cell: PASS"
