# ============================================================================
# pictures.mk  Floorplan pictures of the routed unit and slice
# ============================================================================

PICTURE_DIR        ?= build/pictures
PICTURE_TOP_ODB    ?= build/flow/tcu/results/asap7/tcu/base/6_final.odb
PICTURE_SLICE_ODB  ?= build/flow/tcu_slice/results/asap7/tcu_slice/base/6_final.odb
PICTURE_PYTHON     ?= $(or $(PYTHON_EXE),python3)
PICTURE_TIMEOUT    ?= 900
PICTURE_OPENROAD    = timeout $(PICTURE_TIMEOUT) openroad -no_init -threads 1 -exit

# Cell and macro boxes of one database: $(1) database, $(2) file stem
picture_shapes = test -f $(1) || { echo "missing database $(1)"; exit 1; }; \
                 mkdir -p $(PICTURE_DIR); \
                 PICTURE_ODB=$(1) PICTURE_SHAPES=$(PICTURE_DIR)/$(2).shapes \
                 $(PICTURE_OPENROAD) flow/scripts/layout_picture.tcl > $(PICTURE_DIR)/$(2)_shapes.log 2>&1 \
                 || { tail -5 $(PICTURE_DIR)/$(2)_shapes.log; exit 1; }

# ----------------------------------------------------------------------------
# Unit and slice
# ----------------------------------------------------------------------------
# The images in doc/images are copies of these targets' output, drawn from
# the databases of run release_1_2b: the routed slice, and the unit after its
# slew ECO. The leakage ECO's databases (PICTURE_TOP_ODB and
# PICTURE_SLICE_ODB set to .../eco/6_final.odb) give the same files byte for
# byte, since the swaps keep every cell's place.
.PHONY: top-picture slice-picture
top-picture:
	$(call picture_shapes,$(PICTURE_SLICE_ODB),unit_slice)
	$(call picture_shapes,$(PICTURE_TOP_ODB),unit)
	rm -f $(PICTURE_DIR)/top_routed.png
	$(PICTURE_PYTHON) flow/scripts/layout_picture.py $(PICTURE_DIR)/unit.shapes $(PICTURE_DIR)/top_routed.png \
	    --block-shapes $(PICTURE_DIR)/unit_slice.shapes
	test -s $(PICTURE_DIR)/top_routed.png

slice-picture:
	$(call picture_shapes,$(PICTURE_SLICE_ODB),slice)
	rm -f $(PICTURE_DIR)/slice_routed.png
	$(PICTURE_PYTHON) flow/scripts/layout_picture.py $(PICTURE_DIR)/slice.shapes $(PICTURE_DIR)/slice_routed.png
	test -s $(PICTURE_DIR)/slice_routed.png
