# cpd_top physical stages and the slice's views for the top, included by the Makefile
#
# Build layout, beside the Makefile's:
#   build/cpd_slice/views_cts/      cpd_slice.lef, cpd_slice_{slow,fast,typical}.lib, the clocks' insertion
#                                   delay at each corner and the slice's placed instance count, from the
#                                   slice's clock tree database
#   build/cpd_slice/views/          the same from the routed slice, for sign-off and the hand-off
#   build/cpd_top/2_1_floorplan.odb    outline, slices, rows and taps, pins, fences
#   build/cpd_top/bump_map/            bump array, strap plan and IR source points (scripts/bump_map.tcl)
#   build/cpd_top/2_2_pdn.odb          power grid from M1 to M9
#   build/cpd_top/2_3_scan.odb         scan flops swapped in
#   build/cpd_top/3_1_place_gp.odb     global placement
#   build/cpd_top/3_2_place_repair.odb port buffers, repair_design, repair_timing
#   build/cpd_top/3_3_place_dp.odb     detailed placement, the placed database
#   build/cpd_top/logs/, reports/      one log and report set per stage

# Two sets of slice views. The top is placed and routed against the views of the slice's clock
# tree database, so that it can start while the slice routes. Sign-off, flat timing and the
# hand-off take the views of the routed slice with its SPEF. Both keep each corner in a session
# of its own.
SLICE_VIEWS ?= $(SLICE_BUILD)/views_cts
SLICE_VIEW_SOURCE ?= $(SLICE_BUILD)/4_2_cts.odb
SLICE_VIEW_SPEF ?=
SLICE_CLOCK_TREE_BUILT ?= 1
export SLICE_VIEWS
SLICE_FINAL_VIEWS := $(SLICE_BUILD)/views
VIEW_NAMES := cpd_slice.lef cpd_slice_slow.lib cpd_slice_fast.lib cpd_slice_typical.lib
SLICE_VIEW_FILES := $(addprefix $(SLICE_VIEWS)/,$(VIEW_NAMES))
SLICE_FINAL_VIEW_FILES := $(addprefix $(SLICE_FINAL_VIEWS)/,$(VIEW_NAMES))

PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

.PHONY: slice-views slice-views-final
slice-views: $(SLICE_VIEW_FILES)
slice-views-final: $(SLICE_FINAL_VIEW_FILES)

# Views of one slice database: folder, database, SPEF (empty for placement wires), whether the
# tree is built
define slice_view_rules
$(1)/cpd_slice.lef $(1)/cpd_slice.instances &: $(2) flow/handoff/abstract.tcl flow/top/netlist_query.tcl
	mkdir -p $(1)
	SLICE_VIEWS=$(1) SLICE_DB=$(2) $$(OPENROAD) flow/handoff/abstract.tcl 2>&1 | tee $(1)/abstract.log

$(1)/cpd_slice_%.lib $(1)/cpd_slice_%.insertion: $(2) flow/handoff/timing_model.tcl flow/common/kit.tcl flow/slice/wire_rc.tcl \
		constraints/cpd_slice.func.sdc
	mkdir -p $(1)
	SLICE_VIEWS=$(1) CORNER=$$* SLICE_DB=$(2) SLICE_SPEF=$(3) CLOCK_TREE_BUILT=$(4) \
		$$(OPENROAD) flow/handoff/timing_model.tcl 2>&1 | tee $(1)/timing_model_$$*.log
endef

$(eval $(call slice_view_rules,$(SLICE_VIEWS),$(SLICE_VIEW_SOURCE),$(SLICE_VIEW_SPEF),$(SLICE_CLOCK_TREE_BUILT)))
ifneq ($(SLICE_FINAL_VIEWS),$(SLICE_VIEWS))
$(eval $(call slice_view_rules,$(SLICE_FINAL_VIEWS),$(SLICE_BUILD)/final.odb,$(SLICE_BUILD)/6_final.spef,1))
endif

# Top stages
TOP_STAGE = mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports && \
	STAGE_DIR=$(TOP_BUILD) $(OPENROAD) $(1) 2>&1 | tee $(TOP_BUILD)/logs/$(2).log

TOP_COMMON := flow/common/kit.tcl flow/common/pins.tcl flow/common/macros.tcl flow/top/geometry.tcl \
              flow/top/netlist_query.tcl constraints/cpd_top.func.sdc \
              $(SLICE_VIEWS)/cpd_slice.lef $(SLICE_VIEWS)/cpd_slice_slow.lib
BUMP_MAP := $(TOP_BUILD)/bump_map/strap_plan.tcl $(TOP_BUILD)/bump_map/bumps.csv \
            $(TOP_BUILD)/bump_map/outline.csv $(TOP_BUILD)/bump_map/power_sources.toml

.PHONY: top-floorplan top-bump-map top-pdn top-scan top-place-gp top-place-repair top-place top-bump-map-doc
top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top-bump-map: $(BUMP_MAP)
top-pdn: $(TOP_BUILD)/2_2_pdn.odb
top-scan: $(TOP_BUILD)/2_3_scan.odb
top-place-gp: $(TOP_BUILD)/3_1_place_gp.odb
top-place-repair: $(TOP_BUILD)/3_2_place_repair.odb
top-place: $(TOP_BUILD)/3_3_place_dp.odb

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/1_synth.v flow/top/floorplan.tcl $(TOP_COMMON)
	$(call TOP_STAGE,flow/top/floorplan.tcl,2_1_floorplan)

$(BUMP_MAP) &: $(TOP_BUILD)/2_1_floorplan.odb scripts/bump_map.tcl
	$(call TOP_STAGE,scripts/bump_map.tcl,bump_map)

$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/2_1_floorplan.odb $(BUMP_MAP) flow/top/pdn.tcl $(TOP_COMMON)
	$(call TOP_STAGE,flow/top/pdn.tcl,2_2_pdn)

$(TOP_BUILD)/2_3_scan.odb: $(TOP_BUILD)/2_2_pdn.odb flow/top/scan.tcl $(TOP_COMMON)
	$(call TOP_STAGE,flow/top/scan.tcl,2_3_scan)

$(TOP_BUILD)/3_1_place_gp.odb: $(TOP_BUILD)/2_3_scan.odb flow/top/place_gp.tcl $(TOP_COMMON)
	$(call TOP_STAGE,flow/top/place_gp.tcl,3_1_place_gp)

$(TOP_BUILD)/3_2_place_repair.odb: $(TOP_BUILD)/3_1_place_gp.odb flow/top/place_repair.tcl flow/common/scan_enable.tcl \
		$(TOP_COMMON)
	$(call TOP_STAGE,flow/top/place_repair.tcl,3_2_place_repair)

$(TOP_BUILD)/3_3_place_dp.odb: $(TOP_BUILD)/3_2_place_repair.odb flow/top/place_dp.tcl $(TOP_COMMON) \
		$(SLICE_VIEWS)/cpd_slice.instances
	$(call TOP_STAGE,flow/top/place_dp.tcl,3_3_place_dp)

# The bump map's picture and document are committed. They are queried from the final database, so
# regenerate them after every run that writes it. This rule and the next read the databases and
# results as they stand and rebuild nothing.
top-bump-map-doc: signoff/cpd_top.sources.toml scripts/bump_map.py flow/common/layout_image.py
	openroad -python -threads $(NUM_CORES) scripts/bump_map.py $(TOP_BUILD)/final.odb $(TOP_BUILD)/bump_map \
		signoff/cpd_top.sources.toml doc/bump_map.png doc/bump_map.rst

# Drop maps and tables of doc/ir_drop.rst and doc/power_grid.rst. The top is solved again from its
# bump pads with each slice's current fed in at the slice's own M5 to M6 vias, on the power and IR
# results of the last sign-off run of each level.
TOP_IR_RUN ?= build/own/top_ir
.PHONY: top-ir-maps
top-ir-maps: signoff/cpd_top.sources.toml scripts/ir/top_ir.tcl scripts/ir/drop_map.py scripts/ir/grid_summary.py \
		flow/common/layout_image.py
	mkdir -p $(TOP_IR_RUN)
	for net in VDD VSS; do \
		for step in probe solve; do \
			IR_STEP=$$step NET=$$net TOP_DB=$(TOP_BUILD)/final.odb SOURCES=signoff/cpd_top.sources.toml \
				TOP_POWER=$(SIGNOFF_OUT)/cpd_top/power/instances.tsv \
				SLICE_CURRENT=$(SIGNOFF_OUT)/cpd_slice/ir/$$net.current.csv OUT=$(TOP_IR_RUN) \
				$(OPENROAD) scripts/ir/top_ir.tcl > $(TOP_IR_RUN)/$${net}_$$step.log 2>&1; \
		done; \
	done
	openroad -python -threads $(NUM_CORES) scripts/ir/drop_map.py $(TOP_BUILD)/final.odb $(SLICE_BUILD)/final.odb \
		$(SIGNOFF_OUT) $(TOP_IR_RUN) signoff/cpd_top.sources.toml doc/ir_drop
	openroad -python -threads $(NUM_CORES) scripts/ir/grid_summary.py $(SLICE_BUILD)/final.odb
	openroad -python -threads $(NUM_CORES) scripts/ir/grid_summary.py $(TOP_BUILD)/final.odb

# Small layout picture of a top stage for a run record: make top-image IMAGE=runs/NAME.png
.PHONY: top-image
top-image: $(TOP_BUILD)/3_3_place_dp.odb flow/common/layout_image.py
	openroad -python flow/common/layout_image.py $< $(IMAGE) 0.5
