# ============================================================================
# checks.mk  Project checks of targets that sign-off does not measure
# ============================================================================

VT_SLICE_ODB ?= build/flow/tcu_slice/results/asap7/tcu_slice/base/3_3_place_gp.odb
VT_TOP_ODB   ?= build/flow/tcu/results/asap7/tcu/base/3_place.odb

.PHONY: vt-share vt-share-test

# SLVT share of the placed levels, at most 28% of the cells
vt-share:
	openroad -python -exit scripts/vt_share.py $(wildcard $(VT_SLICE_ODB) $(VT_TOP_ODB)) 2>&1 | grep -E '^(PASS|FAIL)'; \
	  exit $${PIPESTATUS[0]}

# The script must reject a slice with half its RVT cells turned SLVT
vt-share-test:
	mkdir -p build/flow/cases
	GOOD_ODB=$(VT_SLICE_ODB) BAD_ODB=build/flow/cases/vt_bad.odb FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit tests/cases/vt_share_bad.tcl > build/flow/cases/vt_bad.log 2>&1
	! openroad -python -exit scripts/vt_share.py build/flow/cases/vt_bad.odb > build/flow/cases/vt_bad_check.log 2>&1
	grep -q '^FAIL .*SLVT limit' build/flow/cases/vt_bad_check.log
	@echo "Vt-share script rejects the bad slice: PASS"
