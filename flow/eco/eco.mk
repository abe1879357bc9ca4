# Release 1.3: the ENTRIES_PEAK register as an ECO on release 1.2's final databases, included by the Makefile
#
# Build layout:
#   build/eco/src/                    patched copy of rtl, model, tb, tests, sim, designs and doc
#   build/eco/cpd_slice/synth/        ORFS work area of the patched slice's synthesis
#   build/eco/cpd_slice/1_synth.v     the ECO's reference netlist
#   build/eco/cpd_slice/...           the ECO stages on release 1.2's final slice, in flow/eco/stages.mk

ECO_NAME := entries_peak
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SLICE := $(ECO_BUILD)/cpd_slice
ECO_TOP := $(ECO_BUILD)/cpd_top

ECO_COPIED := $(shell git ls-files rtl model tb tests sim designs doc 2>/dev/null)

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/.applied
eco-synth: $(ECO_SLICE)/1_synth.v

# .rtl_digest keeps its date while the copy's RTL is unchanged, so that a change of the bench alone does
# not synthesize again
$(ECO_SRC)/.applied $(ECO_SRC)/.rtl_digest &: $(ECO_PATCHES) scripts/eco_src.py $(ECO_COPIED)
	python3 scripts/eco_src.py eco/$(ECO_NAME) $(ECO_SRC)
	touch $(ECO_SRC)/.applied

# The patched slice through the release's synthesis script
ECO_SLICE_ORFS := $(PROJECT_DIR)/$(ECO_SLICE)/synth
ECO_SLICE_VERILOG = $(sort $(wildcard $(PROJECT_DIR)/$(ECO_SRC)/rtl/slice/*.v)) \
                    $(sort $(wildcard $(PROJECT_DIR)/$(ECO_SRC)/rtl/common/*.v))

$(ECO_SLICE)/1_synth.v: $(ECO_SRC)/.rtl_digest constraints/cpd_slice.func.sdc flow/synth/cpd_slice.mk
	rm -rf $(ECO_SLICE_ORFS)
	mkdir -p $(@D)
	$(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/synth/cpd_slice.mk WORK_HOME=$(ECO_SLICE_ORFS) \
		'SLICE_VERILOG=$(ECO_SLICE_VERILOG)' \
		$(ECO_SLICE_ORFS)/results/asap7/cpd_slice/base/1_2_yosys.v
	cp $(ECO_SLICE_ORFS)/reports/asap7/cpd_slice/base/synth_stat.txt $(@D)/synth_stat.txt
	cp $(ECO_SLICE_ORFS)/results/asap7/cpd_slice/base/1_2_yosys.v $@

# Slice ECO stages
#   patch.tcl                  the changed registers' cones from the reference netlist (scripts/eco_patch.py)
#   7_1_eco_apply.odb          cones, flops and scan on release 1.2's final slice, placed and globally routed
#   7_2_eco_route.odb          detailed route of the changed nets
#   6_final.*, final.*         database, DEF, netlist, SPEF and GDS, named as the release's are
#   views/                     the slice's views for the top, each corner in a session of its own
.PHONY: eco-slice eco-slice-views eco-top-gds eco-synth-top
eco-slice: $(ECO_SLICE)/final.gds
eco-slice-views: $(addprefix $(ECO_SLICE)/views/,$(VIEW_NAMES))

ECO_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

$(ECO_SLICE)/patch.tcl: $(ECO_SLICE)/1_synth.v $(SLICE_BUILD)/1_synth.v eco/$(ECO_NAME)/registers.txt scripts/eco_patch.py
	python3 scripts/eco_patch.py --netlist $(ECO_SLICE)/1_synth.v --old-netlist $(SLICE_BUILD)/1_synth.v \
		--registers eco/$(ECO_NAME)/registers.txt --lef $(ECO_LEFS) --output $@ | tee $(ECO_SLICE)/patch.log

ECO_SLICE_STAGE = mkdir -p $(ECO_SLICE)/logs && ECO_STEP=$(1) STAGE_DIR=$(ECO_SLICE) START_DB=$(SLICE_BUILD)/final.odb \
	START_SPEF=$(SLICE_BUILD)/6_final.spef START_CHAINS=$(SLICE_BUILD)/scan_chains.txt ECO_PATCH=$(ECO_SLICE)/patch.tcl \
	$(OPENROAD) flow/eco/slice_eco.tcl 2>&1 | tee $(ECO_SLICE)/logs/$(2).log
ECO_SLICE_SCRIPTS := flow/eco/slice_eco.tcl flow/common/eco.tcl $(SLICE_BACKEND)

$(ECO_SLICE)/7_1_eco_apply.odb $(ECO_SLICE)/scan_chains.txt &: $(ECO_SLICE)/patch.tcl $(SLICE_BUILD)/final.odb \
		$(SLICE_BUILD)/4_1_stitch.odb $(ECO_SLICE_SCRIPTS)
	$(call ECO_SLICE_STAGE,apply,7_1_eco_apply)

$(ECO_SLICE)/7_2_eco_route.odb: $(ECO_SLICE)/7_1_eco_apply.odb $(ECO_SLICE_SCRIPTS)
	$(call ECO_SLICE_STAGE,route,7_2_eco_route)

$(ECO_SLICE)/final.odb: $(ECO_SLICE)/7_2_eco_route.odb $(ECO_SLICE_SCRIPTS)
	$(call ECO_SLICE_STAGE,finish,6_final)
	cp $(ECO_SLICE)/6_final.odb $@

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.odb flow/slice/stream_gds.py
	$(PYTHON_KLAYOUT) flow/slice/stream_gds.py $(ECO_SLICE)/6_final.def $(ECO_SLICE)/6_final.gds \
		2>&1 | tee $(ECO_SLICE)/logs/6_gds.log
	cp $(ECO_SLICE)/6_final.gds $@

$(eval $(call slice_view_rules,$(ECO_SLICE)/views,$(ECO_SLICE)/final.odb,$(ECO_SLICE)/6_final.spef,1))

# The top keeps release 1.2's database. Its stream is made again around the ECO's slice, and its RTL is
# synthesized again from the patched copy, where the slice is an empty box as before.
ECO_TOP_ORFS := $(PROJECT_DIR)/$(ECO_TOP)/synth
ECO_TOP_VERILOG = $(sort $(wildcard $(PROJECT_DIR)/$(ECO_SRC)/rtl/top/*.v)) \
                  $(sort $(wildcard $(PROJECT_DIR)/$(ECO_SRC)/rtl/common/*.v)) \
                  $(sort $(wildcard $(PROJECT_DIR)/$(ECO_SRC)/rtl/slice/*.v))
eco-synth-top: $(ECO_TOP)/1_synth.v
eco-top-gds: $(ECO_TOP)/final.gds

$(ECO_TOP)/1_synth.v: $(ECO_SRC)/.rtl_digest constraints/cpd_top.func.sdc flow/synth/cpd_top.mk flow/synth/cpd_top_canonicalize.tcl
	rm -rf $(ECO_TOP_ORFS)
	mkdir -p $(@D)
	$(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/synth/cpd_top.mk WORK_HOME=$(ECO_TOP_ORFS) \
		'TOP_VERILOG=$(ECO_TOP_VERILOG)' $(ECO_TOP_ORFS)/results/asap7/cpd_top/base/1_2_yosys.v
	cp $(ECO_TOP_ORFS)/reports/asap7/cpd_top/base/synth_stat.txt $(@D)/synth_stat.txt
	cp $(ECO_TOP_ORFS)/results/asap7/cpd_top/base/1_2_yosys.v $@

$(ECO_TOP)/final.gds: $(TOP_BUILD)/6_final.def $(ECO_SLICE)/final.gds $(ECO_SLICE)/views/cpd_slice.lef \
		$(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(ECO_TOP)/logs
	cp $(TOP_BUILD)/6_final.def $(ECO_TOP)/6_final.def
	$(PYTHON_KLAYOUT) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(ECO_TOP)/klayout.lyt --lef-files $(KIT_LEF) $(abspath $(ECO_SLICE)/views/cpd_slice.lef) \
		--reference-dir $(ECO_TOP)
	cd $(ECO_TOP) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=cpd_top \
		-rd in_def=6_final.def -rd in_files="$(KIT_GDS) $(abspath $(ECO_SLICE)/final.gds)" \
		-rd seal_file="" -rd out_file=6_final.gds -rd tech_file=klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee logs/6_gds.log
	cp $(ECO_TOP)/6_final.gds $@

# Hand-off of release 1.3 beside release 1.2's (build/handoff/release_1_3). The top's netlist and
# parasitics are release 1.2's, since its database is; its stream and constraints are made again around
# the ECO's slice.
ECO_HANDOFF := $(HANDOFF_DIR)/release_1_3
ECO_HANDOFF_FILES := $(addprefix $(ECO_HANDOFF)/,cpd_slice.gds cpd_top.gds cpd_slice.lef cpd_slice.v cpd_top.v \
                       $(foreach corner,$(HANDOFF_CORNERS),cpd_slice_$(corner).lib) \
                       $(foreach level,cpd_slice cpd_top,$(foreach mode,$(HANDOFF_MODES),$(level).$(mode).sdc))) \
                     $(foreach level,cpd_slice cpd_top,$(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/$(level)_$(corner).spef))
.PHONY: handoff-eco
handoff-eco: $(ECO_HANDOFF_FILES)
handoff: handoff-eco

$(eval $(call handoff_copy,release_1_3/cpd_slice.gds,$(ECO_SLICE)/final.gds))
$(eval $(call handoff_copy,release_1_3/cpd_top.gds,$(ECO_TOP)/final.gds))
$(eval $(call handoff_copy,release_1_3/cpd_slice.lef,$(ECO_SLICE)/views/cpd_slice.lef))
$(eval $(call handoff_copy,release_1_3/cpd_slice_SS.lib,$(ECO_SLICE)/views/cpd_slice_slow.lib))
$(eval $(call handoff_copy,release_1_3/cpd_slice_TT.lib,$(ECO_SLICE)/views/cpd_slice_typical.lib))
$(eval $(call handoff_copy,release_1_3/cpd_slice_FF.lib,$(ECO_SLICE)/views/cpd_slice_fast.lib))
$(eval $(call handoff_copy,release_1_3/cpd_slice.v,$(ECO_SLICE)/final.odb,$(ECO_SLICE)/6_final.v))
$(eval $(call handoff_copy,release_1_3/cpd_top.v,$(TOP_BUILD)/6_final.v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,release_1_3/cpd_top_$(corner).spef,$(HANDOFF_DIR)/cpd_top_$(corner).spef)))

$(ECO_HANDOFF)/cpd_slice_%.spef: $(ECO_SLICE)/final.odb flow/handoff/spef.tcl flow/common/eco.tcl
	$(call HANDOFF_RUN,DESIGN_DB=$< CORNER=$* SPEF=$@,flow/handoff/spef.tcl,release_1_3_cpd_slice_$*.spef)

$(ECO_HANDOFF)/cpd_slice.%.sdc: constraints/cpd_slice.%.sdc $(ECO_SLICE)/final.odb \
		$(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/cpd_slice_$(corner).spef) $(HANDOFF_SDC_DEPS)
	$(call HANDOFF_RUN,DESIGN=cpd_slice MODE=$* DESIGN_DB=$(ECO_SLICE)/final.odb SPEF_DIR=$(ECO_HANDOFF) \
		SDC=$@ REPORTS=$(ECO_HANDOFF)/reports,flow/handoff/sdc.tcl,release_1_3_cpd_slice.$*.sdc)
	python3 flow/handoff/check_sdc.py $@

$(ECO_HANDOFF)/cpd_top.%.sdc: constraints/cpd_top.%.sdc $(TOP_BUILD)/final.odb \
		$(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/cpd_top_$(corner).spef) \
		$(addprefix $(ECO_SLICE)/views/,$(VIEW_NAMES)) $(HANDOFF_SDC_DEPS)
	$(call HANDOFF_RUN,DESIGN=cpd_top MODE=$* DESIGN_DB=$(TOP_BUILD)/final.odb SPEF_DIR=$(ECO_HANDOFF) \
		SLICE_VIEWS=$(ECO_SLICE)/views SDC=$@ REPORTS=$(ECO_HANDOFF)/reports,flow/handoff/sdc.tcl,release_1_3_cpd_top.$*.sdc)
	python3 flow/handoff/check_sdc.py $@
