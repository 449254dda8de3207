# ============================================================================
# views.mk  Hand-off views of both levels and their read-back
# ============================================================================

VIEWS_DIR          ?= build/views
VIEWS_FLOW_HOME    ?= /opt/orfs/flow
VIEWS_JOBS         ?= 2
VIEWS_TIMEOUT      ?= 3600
UNIT_ODB           ?= build/flow/tcu/results/asap7/tcu/base/6_final.odb
SLICE_ODB          ?= build/flow/tcu_slice/results/asap7/tcu_slice/base/6_final.odb
UNIT_GDS           ?= $(dir $(UNIT_ODB))6_final.gds
SLICE_GDS          ?= $(dir $(SLICE_ODB))6_final.gds
UNIT_SIGNOFF_DIR   ?= build/signoff/tcu
SLICE_SIGNOFF_DIR  ?= build/signoff/tcu_slice
CHAIN_MAP          ?= build/testviews/chain_map.txt
MBIST_SEQUENCE     ?= build/testviews/mbist_tap.seq build/testviews/mbist_apb.seq

VIEWS_CORNERS      := slow typical fast
VIEWS_MODES        := func shift capture mbist
VIEWS_PROCESS_slow    := SS
VIEWS_PROCESS_typical := TT
VIEWS_PROCESS_fast    := FF
VIEWS_UNIT         := $(VIEWS_DIR)/tcu
VIEWS_SLICE        := $(VIEWS_DIR)/tcu_slice
VIEWS_LOGS         := $(VIEWS_DIR)/logs
VIEWS_INPUTS       := $(VIEWS_DIR)/inputs.txt
VIEWS_OPENROAD      = FLOW_HOME=$(VIEWS_FLOW_HOME) timeout $(VIEWS_TIMEOUT) openroad -no_init -threads 1 -exit
VIEWS_TECHNOLOGY   := $(VIEWS_FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

.PHONY: views views-inputs views-check views-check-test views-force

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Every input must exist before any session starts. The list of input paths
# is kept, so that pointing a variable at another run renews every view even
# when that run's files are older than the views.
VIEWS_SOURCES       = $(UNIT_ODB) $(SLICE_ODB) $(UNIT_GDS) $(SLICE_GDS) $(CHAIN_MAP) $(MBIST_SEQUENCE) \
                      $(foreach corner,$(VIEWS_CORNERS),$(UNIT_SIGNOFF_DIR)/parasitics/$(VIEWS_PROCESS_$(corner)).spef \
                                                        $(SLICE_SIGNOFF_DIR)/parasitics/$(VIEWS_PROCESS_$(corner)).spef)

views-inputs:
	@status=0; for file in $(VIEWS_SOURCES); do \
	  test -s $$file || { echo "FAIL missing input $$file"; status=1; }; \
	done; exit $$status
	mkdir -p $(VIEWS_LOGS)
	echo "$(abspath $(VIEWS_SOURCES))" | cmp -s - $(VIEWS_INPUTS) || echo "$(abspath $(VIEWS_SOURCES))" > $(VIEWS_INPUTS)

# ----------------------------------------------------------------------------
# Copies of the routed databases, GDS, parasitics and test views
# ----------------------------------------------------------------------------
define VIEWS_COPY
$(1): $(2) $(VIEWS_INPUTS)
	mkdir -p $$(@D)
	cp $(2) $$@.tmp
	mv $$@.tmp $$@
endef

$(eval $(call VIEWS_COPY,$(VIEWS_UNIT)/tcu.odb,$(UNIT_ODB)))
$(eval $(call VIEWS_COPY,$(VIEWS_SLICE)/tcu_slice.odb,$(SLICE_ODB)))
$(eval $(call VIEWS_COPY,$(VIEWS_UNIT)/tcu.gds,$(UNIT_GDS)))
$(eval $(call VIEWS_COPY,$(VIEWS_SLICE)/tcu_slice.gds,$(SLICE_GDS)))
$(foreach corner,$(VIEWS_CORNERS), \
  $(eval $(call VIEWS_COPY,$(VIEWS_UNIT)/tcu_$(corner).spef,$(UNIT_SIGNOFF_DIR)/parasitics/$(VIEWS_PROCESS_$(corner)).spef)) \
  $(eval $(call VIEWS_COPY,$(VIEWS_SLICE)/tcu_slice_$(corner).spef,$(SLICE_SIGNOFF_DIR)/parasitics/$(VIEWS_PROCESS_$(corner)).spef)))

# The chain map and MBIST sequences have rules of their own, which views must
# not run, so they are no prerequisites here. Each copy is compared with its
# source on every run instead.
define VIEWS_TEST_COPY
$(1): views-force
	mkdir -p $$(@D)
	cmp -s $(2) $$@ || cp $(2) $$@
endef

views-force:

$(foreach file,$(CHAIN_MAP) $(MBIST_SEQUENCE),$(eval $(call VIEWS_TEST_COPY,$(VIEWS_UNIT)/$(notdir $(file)),$(file))))

# ----------------------------------------------------------------------------
# Netlists with and without physical-only cells
# ----------------------------------------------------------------------------
$(VIEWS_UNIT)/tcu.v $(VIEWS_UNIT)/tcu_physical.v &: $(UNIT_ODB) $(VIEWS_INPUTS) scripts/views_netlist.tcl
	mkdir -p $(VIEWS_UNIT)
	VIEWS_ODB=$(UNIT_ODB) VIEWS_LOGICAL=$(VIEWS_UNIT)/tcu.v VIEWS_PHYSICAL=$(VIEWS_UNIT)/tcu_physical.v \
	    $(VIEWS_OPENROAD) scripts/views_netlist.tcl > $(VIEWS_LOGS)/tcu_netlist.log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/tcu_netlist.log; rm -f $(VIEWS_UNIT)/tcu.v $(VIEWS_UNIT)/tcu_physical.v; exit 1; }

$(VIEWS_SLICE)/tcu_slice.v $(VIEWS_SLICE)/tcu_slice_physical.v &: $(SLICE_ODB) $(VIEWS_INPUTS) scripts/views_netlist.tcl
	mkdir -p $(VIEWS_SLICE)
	VIEWS_ODB=$(SLICE_ODB) VIEWS_LOGICAL=$(VIEWS_SLICE)/tcu_slice.v VIEWS_PHYSICAL=$(VIEWS_SLICE)/tcu_slice_physical.v \
	    $(VIEWS_OPENROAD) scripts/views_netlist.tcl > $(VIEWS_LOGS)/tcu_slice_netlist.log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/tcu_slice_netlist.log; rm -f $(VIEWS_SLICE)/tcu_slice.v $(VIEWS_SLICE)/tcu_slice_physical.v; exit 1; }

# ----------------------------------------------------------------------------
# Liberty at each corner and abstract LEF
# ----------------------------------------------------------------------------
# One session per corner, each on the sign-off parasitics of its corner. The
# slow session also writes the LEF. The unit's models hold the slice's models
# of the same corner.
define VIEWS_SLICE_MODEL
$(VIEWS_SLICE)/tcu_slice_$(1).lib $(if $(filter slow,$(1)),$(VIEWS_SLICE)/tcu_slice.lef) &: $(SLICE_ODB) $(VIEWS_INPUTS) \
        flow/scripts/slice_views.tcl constraints/tcu_slice.sdc
	VIEW_CORNER=$(1) VIEW_DIR=$(VIEWS_SLICE) VIEW_ODB=$(SLICE_ODB) VIEW_SDC=constraints/tcu_slice.sdc \
	    VIEW_SPEF=$(SLICE_SIGNOFF_DIR)/parasitics/$(VIEWS_PROCESS_$(1)).spef \
	    $(VIEWS_OPENROAD) flow/scripts/slice_views.tcl > $(VIEWS_LOGS)/tcu_slice_$(1).log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/tcu_slice_$(1).log; rm -f $(VIEWS_SLICE)/tcu_slice_$(1).lib; exit 1; }
	VIEW_CORNER=$(1) VIEW_ODB=$(SLICE_ODB) VIEW_SDC=constraints/tcu_slice.sdc \
	    VIEW_SPEF=$(SLICE_SIGNOFF_DIR)/parasitics/$(VIEWS_PROCESS_$(1)).spef \
	    VIEW_LIMITS=$(VIEWS_LOGS)/tcu_slice_$(1).limits VIEW_LIMIT_FLOOR=$(SLICE_PIN_FLOOR_$(1)) \
	    $(VIEWS_OPENROAD) flow/scripts/slice_pin_limits.tcl > $(VIEWS_LOGS)/tcu_slice_$(1)_limits.log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/tcu_slice_$(1)_limits.log; rm -f $(VIEWS_SLICE)/tcu_slice_$(1).lib; exit 1; }
	python3 scripts/liberty_pin_limits.py $(VIEWS_SLICE)/tcu_slice_$(1).lib $(VIEWS_LOGS)/tcu_slice_$(1).limits \
	    $(VIEWS_SLICE)/tcu_slice_$(1).lib.tmp || { rm -f $(VIEWS_SLICE)/tcu_slice_$(1).lib; exit 1; }
	mv $(VIEWS_SLICE)/tcu_slice_$(1).lib.tmp $(VIEWS_SLICE)/tcu_slice_$(1).lib
endef

define VIEWS_UNIT_MODEL
$(VIEWS_UNIT)/tcu_$(1).lib $(if $(filter slow,$(1)),$(VIEWS_UNIT)/tcu.lef) &: $(UNIT_ODB) $(VIEWS_INPUTS) \
        $(VIEWS_SLICE)/tcu_slice_$(1).lib flow/scripts/unit_views.tcl scripts/views_unit.sdc
	VIEW_CORNER=$(1) VIEW_DIR=$(VIEWS_UNIT) VIEW_ODB=$(UNIT_ODB) VIEW_SDC=scripts/views_unit.sdc \
	    VIEW_SPEF=$(UNIT_SIGNOFF_DIR)/parasitics/$(VIEWS_PROCESS_$(1)).spef VIEW_SLICE_LIB=$(VIEWS_SLICE)/tcu_slice_$(1).lib \
	    $(VIEWS_OPENROAD) flow/scripts/unit_views.tcl > $(VIEWS_LOGS)/tcu_$(1).log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/tcu_$(1).log; rm -f $(VIEWS_UNIT)/tcu_$(1).lib; exit 1; }
endef

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call VIEWS_SLICE_MODEL,$(corner))) $(eval $(call VIEWS_UNIT_MODEL,$(corner))))

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------
# Each mode is read in a session of its own on the routed level at SS, and
# written out with its port budgets resolved.
define VIEWS_MODE_SDC
$(VIEWS_DIR)/$(1)/$(1)_$(2).sdc: $(3) $(VIEWS_INPUTS) constraints/$(1)_$(2).sdc constraints/$(1).sdc scripts/views_sdc.tcl $(4)
	mkdir -p $$(@D)
	VIEWS_ODB=$(3) VIEWS_SPEF=$(5)/parasitics/SS.spef VIEWS_MODE_SDC=constraints/$(1)_$(2).sdc VIEWS_SDC=$$@ \
	    $(if $(4),VIEWS_SLICE_LIB=$(4)) \
	    $(VIEWS_OPENROAD) scripts/views_sdc.tcl > $(VIEWS_LOGS)/$(1)_$(2)_sdc.log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/$(1)_$(2)_sdc.log; rm -f $$@; exit 1; }
endef

$(foreach mode,$(VIEWS_MODES), \
  $(eval $(call VIEWS_MODE_SDC,tcu,$(mode),$(UNIT_ODB),$(VIEWS_SLICE)/tcu_slice_slow.lib,$(UNIT_SIGNOFF_DIR))) \
  $(eval $(call VIEWS_MODE_SDC,tcu_slice,$(mode),$(SLICE_ODB),,$(SLICE_SIGNOFF_DIR))))

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
VIEWS_FILES        := $(foreach level,tcu tcu_slice,$(addprefix $(VIEWS_DIR)/$(level)/$(level), \
                        .odb .gds .lef .v _physical.v $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) \
                        $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))) \
                      $(addprefix $(VIEWS_UNIT)/,$(notdir $(CHAIN_MAP) $(MBIST_SEQUENCE)))

$(VIEWS_DIR)/manifest.txt: $(VIEWS_FILES) scripts/views_manifest.py
	python3 scripts/views_manifest.py --root $(VIEWS_DIR) --out $@ \
	    --chain-map $(addprefix tcu/,$(notdir $(CHAIN_MAP))) --mbist-sequence $(addprefix tcu/,$(notdir $(MBIST_SEQUENCE)))

views:
	$(MAKE) --no-print-directory views-inputs
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) $(VIEWS_DIR)/manifest.txt

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# Each view is read in fresh sessions: the unit's LEF and Liberty by
# OpenROAD in a wrapper at each corner, the GDS by KLayout against the LEF,
# each SPEF against the netlist, and every file against its checksum.
VIEWS_CHECK         = FLOW_HOME=$(VIEWS_FLOW_HOME) python3 scripts/views_check.py --views $(VIEWS_DIR) \
                      --technology $(VIEWS_TECHNOLOGY) --jobs $(VIEWS_JOBS) --timeout $(VIEWS_TIMEOUT)

views-check:
	$(VIEWS_CHECK) --work $(VIEWS_DIR)/check

# Broken copies: the unit's LEF without one pin, the unit's SS parasitics
# without one net, and a manifest with one wrong checksum. Each must fail
# the read-back on exactly its own count.
VIEWS_CASES        := $(VIEWS_DIR)/cases

views-check-test:
	mkdir -p $(VIEWS_CASES)
	python3 tests/cases/views_broken.py lef $(VIEWS_UNIT)/tcu.lef $(VIEWS_CASES)/tcu.lef > $(VIEWS_CASES)/lef.txt
	! $(VIEWS_CHECK) --work $(VIEWS_CASES)/lef --only unit,gds --use tcu/tcu.lef=$(VIEWS_CASES)/tcu.lef > $(VIEWS_CASES)/lef.log 2>&1
	pin=$$(cat $(VIEWS_CASES)/lef.txt); for corner in $(VIEWS_CORNERS); do \
	  grep -qxF "FAIL unit $$corner: port $$pin missing from the LEF" $(VIEWS_CASES)/lef.log || exit 1; \
	done; grep -q "^FAIL gds tcu: label $$pin on M[0-9].LABEL names no LEF pin$$" $(VIEWS_CASES)/lef.log
	test $$(grep -c '^FAIL' $(VIEWS_CASES)/lef.log) = 4
	python3 tests/cases/views_broken.py spef $(VIEWS_UNIT)/tcu_slow.spef $(VIEWS_CASES)/tcu_slow.spef > $(VIEWS_CASES)/spef.txt
	! $(VIEWS_CHECK) --work $(VIEWS_CASES)/spef --only spef --use tcu/tcu_slow.spef=$(VIEWS_CASES)/tcu_slow.spef > $(VIEWS_CASES)/spef.log 2>&1
	grep -qF "FAIL spef tcu $(VIEWS_CASES)/tcu_slow.spef: connecting nets without *D_NET: 1, first" $(VIEWS_CASES)/spef.log
	test $$(grep -c '^FAIL' $(VIEWS_CASES)/spef.log) = 1
	python3 tests/cases/views_broken.py manifest $(VIEWS_DIR)/manifest.txt $(VIEWS_CASES)/manifest.txt > $(VIEWS_CASES)/manifest_row.txt
	! $(VIEWS_CHECK) --work $(VIEWS_CASES)/manifest --only manifest --manifest $(VIEWS_CASES)/manifest.txt > $(VIEWS_CASES)/manifest.log 2>&1
	grep -qxF "FAIL manifest $$(cat $(VIEWS_CASES)/manifest_row.txt): sha256 differs from the manifest" $(VIEWS_CASES)/manifest.log
	test $$(grep -c '^FAIL' $(VIEWS_CASES)/manifest.log) = 1
	@grep -h '^FAIL\|^VIEWS' $(VIEWS_CASES)/lef.log $(VIEWS_CASES)/spef.log $(VIEWS_CASES)/manifest.log
	@echo "views read-back rejects a LEF without one pin, a SPEF without one net and a wrong checksum: PASS"
