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

# The script must reject a slice with its RVT cells turned SLVT
vt-share-test:
	mkdir -p build/flow/cases
	GOOD_ODB=$(VT_SLICE_ODB) BAD_ODB=build/flow/cases/vt_bad.odb FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit tests/cases/vt_share_bad.tcl > build/flow/cases/vt_bad.log 2>&1
	! openroad -python -exit scripts/vt_share.py build/flow/cases/vt_bad.odb > build/flow/cases/vt_bad_check.log 2>&1
	grep -q '^FAIL .*SLVT limit' build/flow/cases/vt_bad_check.log
	@echo "Vt-share script rejects the bad slice: PASS"

# ----------------------------------------------------------------------------
# Threshold flavour by cell class
# ----------------------------------------------------------------------------
# Counts and area shares of both levels, a report with no limit of its own
VT_MIX_CASES ?= build/reports/cases

.PHONY: vt-mix vt-mix-test

vt-mix:
	openroad -python -exit scripts/vt_mix.py $(VT_SLICE_ODB) $(VT_TOP_ODB) 2>&1 | grep -v '^\[WARNING ORD-0039\]'; \
	  exit $${PIPESTATUS[0]}

# The script must reject a slice with one cell of unknown flavour, and a
# database that does not exist
vt-mix-test:
	mkdir -p $(VT_MIX_CASES)
	GOOD_ODB=$(VT_SLICE_ODB) BAD_ODB=$(VT_MIX_CASES)/vt_mix_bad.odb \
	    openroad -python -exit tests/cases/vt_mix_bad.py > $(VT_MIX_CASES)/vt_mix_bad.log 2>&1
	! openroad -python -exit scripts/vt_mix.py $(VT_MIX_CASES)/vt_mix_bad.odb > $(VT_MIX_CASES)/vt_mix_bad_check.log 2>&1
	grep '^FAIL' $(VT_MIX_CASES)/vt_mix_bad_check.log
	grep -q '^FAIL .* 1 of unknown flavour, e.g. BUFx2_ASAP7_75t$$' $(VT_MIX_CASES)/vt_mix_bad_check.log
	! openroad -python -exit scripts/vt_mix.py $(VT_MIX_CASES)/none.odb > $(VT_MIX_CASES)/vt_mix_missing.log 2>&1
	grep '^FAIL missing' $(VT_MIX_CASES)/vt_mix_missing.log
	@echo "Vt-mix script rejects a cell of unknown flavour and a missing database: PASS"

# ----------------------------------------------------------------------------
# Unit floorplan
# ----------------------------------------------------------------------------
# Slice rows, channels, pin sides, the north and south pin bands and the wide
# M7 rule of their nets, on a unit database whose pins are all placed (the
# pin placer puts the west pins in after the first global placement)
UNIT_FLOORPLAN_ODB ?= build/flow/tcu/results/asap7/tcu/base/3_2_place_iop.odb
UNIT_CASES         ?= build/flow/cases

.PHONY: unit-floorplan-check unit-floorplan-check-test
unit-floorplan-check:
	python3 scripts/check_floorplan.py --level tcu --stage floorplan --odb $(UNIT_FLOORPLAN_ODB) \
	    --config flow/tcu/config.mk

# The check must reject a copy with one fault planted for each of eight
# checks, on exactly those eight
UNIT_FAULTS := 'pin sides' 'north pin pitch' 'south pins off M7 straps' 'north pin grid' \
               'south bus access1_addr' 'port net rule' 'slice orientation' 'channel cells'
unit-floorplan-check-test:
	mkdir -p $(UNIT_CASES)
	GOOD_ODB=$(UNIT_FLOORPLAN_ODB) BAD_ODB=$(UNIT_CASES)/bad_unit.odb \
	    PORT_PIN_GRID=$$(sed -n 's/^export PORT_PIN_GRID *= *//p' flow/tcu/config.mk) \
	    openroad -no_init -exit tests/cases/floorplan_bad_unit.tcl > $(UNIT_CASES)/bad_unit.log 2>&1
	! python3 scripts/check_floorplan.py --level tcu --stage floorplan --odb $(UNIT_CASES)/bad_unit.odb \
	    --config flow/tcu/config.mk > $(UNIT_CASES)/bad_unit_check.log 2>&1
	test "$$(grep -c '^FAIL' $(UNIT_CASES)/bad_unit_check.log)" = 8
	for fault in $(UNIT_FAULTS); do grep -q "^FAIL $$fault:" $(UNIT_CASES)/bad_unit_check.log || exit 1; done
	@echo "floorplan check rejects the faulty unit: PASS"
