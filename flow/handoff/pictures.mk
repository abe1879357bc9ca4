# Layout pictures of the final streams with the cells coloured by unit (flow/common/gds_picture.py)
#
#   make top-picture   [PICTURE_TOP_GDS=...] [PICTURE_TOP_ODB=...] [PICTURE_SLICE_ODB=...] [PICTURE=runs/NAME.png]
#   make slice-picture [PICTURE_SLICE_GDS=...] [PICTURE_SLICE_ODB=...] [PICTURE=runs/NAME.png]
#
# The top's stream holds the slice's, so the top picture takes the slice's database but not its GDS. Both
# targets read the streams and databases as they stand and rebuild nothing. The unit lists dumped from the
# databases stay in PICTURE_DIR, named after the picture.

PICTURE_DIR ?= build/pictures
PICTURE_TOP_GDS ?= $(TOP_BUILD)/final.gds
PICTURE_TOP_ODB ?= $(TOP_BUILD)/final.odb
PICTURE_SLICE_GDS ?= $(SLICE_BUILD)/final.gds
PICTURE_SLICE_ODB ?= $(SLICE_BUILD)/final.odb
PICTURE_TOP_WIDTH ?= 1300
PICTURE_SLICE_WIDTH ?= 560

PICTURE_TSV = $(PICTURE_DIR)/$(basename $(notdir $(PICTURE))).$(1).tsv
PICTURE_UNITS = openroad -python -threads 1 flow/common/gds_picture.py units $(1) $(call PICTURE_TSV,$(2))

.PHONY: top-picture slice-picture

top-picture: PICTURE ?= $(PICTURE_DIR)/top.png
top-picture: flow/common/gds_picture.py
	mkdir -p $(PICTURE_DIR) $(dir $(PICTURE))
	$(call PICTURE_UNITS,$(PICTURE_TOP_ODB),cpd_top)
	$(call PICTURE_UNITS,$(PICTURE_SLICE_ODB),cpd_slice)
	$(PYTHON_KLAYOUT) flow/common/gds_picture.py draw $(PICTURE_TOP_GDS) $(call PICTURE_TSV,cpd_top) \
		$(call PICTURE_TSV,cpd_slice) $(PICTURE) $(PICTURE_TOP_WIDTH)

slice-picture: PICTURE ?= $(PICTURE_DIR)/slice.png
slice-picture: flow/common/gds_picture.py
	mkdir -p $(PICTURE_DIR) $(dir $(PICTURE))
	$(call PICTURE_UNITS,$(PICTURE_SLICE_ODB),cpd_slice)
	$(PYTHON_KLAYOUT) flow/common/gds_picture.py draw $(PICTURE_SLICE_GDS) $(call PICTURE_TSV,cpd_slice) \
		$(PICTURE) $(PICTURE_SLICE_WIDTH)
