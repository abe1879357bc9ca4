# Hand-off views of both levels from their final databases, included at the end of the Makefile
#
# Build layout (HANDOFF_DIR, build/handoff by default):
#   cpd_slice.gds, cpd_top.gds              final streams
#   cpd_slice.lef                           abstract of the routed slice
#   cpd_slice_{SS,TT,FF}.lib                timing views of the routed slice
#   cpd_slice.v, cpd_top.v                  final netlists
#   LEVEL_{SS,TT,FF}.spef                   extracted parasitics, one session a corner
#   LEVEL.{func,shift}.sdc                  constraints with every figure resolved, checked as plain SDC
#   reports/                                clock arrivals and ring hops measured while the SDC is resolved
#   logs/                                   one log a session

HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)_$(corner).spef)
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,cpd_slice.gds cpd_top.gds cpd_slice.lef cpd_slice.v cpd_top.v \
                   $(foreach corner,$(HANDOFF_CORNERS),cpd_slice_$(corner).lib) \
                   $(foreach level,cpd_slice cpd_top,$(foreach mode,$(HANDOFF_MODES),$(level).$(mode).sdc))) \
                 $(call HANDOFF_SPEF,cpd_slice) $(call HANDOFF_SPEF,cpd_top)

HANDOFF_RUN = mkdir -p $(HANDOFF_DIR)/logs && \
	$(1) $(OPENROAD) $(2) 2>&1 | tee $(HANDOFF_DIR)/logs/$(3).log

.PHONY: handoff handoff-check-bad handoff-doc
handoff: $(HANDOFF_FILES)

# The top's final stage copies its database to final.odb
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/6_final.odb

# Streams, abstract, timing views and netlists as the flow wrote them
define handoff_copy
$(HANDOFF_DIR)/$(1): $(2)
	mkdir -p $$(@D)
	cp $(or $(3),$$<) $$@
endef

$(eval $(call handoff_copy,cpd_slice.gds,$(SLICE_BUILD)/final.gds))
$(eval $(call handoff_copy,cpd_top.gds,$(TOP_BUILD)/final.gds))
$(eval $(call handoff_copy,cpd_slice.lef,$(SLICE_FINAL_VIEWS)/cpd_slice.lef))
$(eval $(call handoff_copy,cpd_slice_SS.lib,$(SLICE_FINAL_VIEWS)/cpd_slice_slow.lib))
$(eval $(call handoff_copy,cpd_slice_TT.lib,$(SLICE_FINAL_VIEWS)/cpd_slice_typical.lib))
$(eval $(call handoff_copy,cpd_slice_FF.lib,$(SLICE_FINAL_VIEWS)/cpd_slice_fast.lib))
$(eval $(call handoff_copy,cpd_top.v,$(TOP_BUILD)/6_final.v))

# The slice's final stage writes its netlist beside final.odb
$(eval $(call handoff_copy,cpd_slice.v,$(SLICE_BUILD)/final.odb,$(SLICE_BUILD)/6_final.v))

# Parasitics
$(HANDOFF_DIR)/cpd_slice_%.spef: $(SLICE_BUILD)/final.odb flow/handoff/spef.tcl flow/common/eco.tcl
	$(call HANDOFF_RUN,DESIGN_DB=$< CORNER=$* SPEF=$@,flow/handoff/spef.tcl,cpd_slice_$*.spef)

$(HANDOFF_DIR)/cpd_top_%.spef: $(TOP_BUILD)/final.odb flow/handoff/spef.tcl flow/common/eco.tcl
	$(call HANDOFF_RUN,DESIGN_DB=$< CORNER=$* SPEF=$@,flow/handoff/spef.tcl,cpd_top_$*.spef)

# Constraints, read on the final database with its parasitics at all three corners and written back by
# OpenSTA, then held to plain SDC
HANDOFF_SDC_DEPS := flow/handoff/sdc.tcl flow/handoff/check_sdc.py flow/common/kit.tcl

$(HANDOFF_DIR)/cpd_slice.%.sdc: constraints/cpd_slice.%.sdc $(SLICE_BUILD)/final.odb $(call HANDOFF_SPEF,cpd_slice) \
		$(HANDOFF_SDC_DEPS)
	$(call HANDOFF_RUN,DESIGN=cpd_slice MODE=$* DESIGN_DB=$(SLICE_BUILD)/final.odb SPEF_DIR=$(HANDOFF_DIR) \
		SDC=$@ REPORTS=$(HANDOFF_DIR)/reports,flow/handoff/sdc.tcl,cpd_slice.$*.sdc)
	python3 flow/handoff/check_sdc.py $@

$(HANDOFF_DIR)/cpd_top.%.sdc: constraints/cpd_top.%.sdc $(TOP_BUILD)/final.odb $(call HANDOFF_SPEF,cpd_top) \
		$(SLICE_FINAL_VIEW_FILES) $(HANDOFF_SDC_DEPS)
	$(call HANDOFF_RUN,DESIGN=cpd_top MODE=$* DESIGN_DB=$(TOP_BUILD)/final.odb SPEF_DIR=$(HANDOFF_DIR) \
		SLICE_VIEWS=$(SLICE_FINAL_VIEWS) SDC=$@ REPORTS=$(HANDOFF_DIR)/reports,flow/handoff/sdc.tcl,cpd_top.$*.sdc)
	python3 flow/handoff/check_sdc.py $@

# The SDC check must fail on a copy of the committed constraints, which source a script, call procedures and
# compute figures.
HANDOFF_BAD := $(HANDOFF_DIR)_check_bad
handoff-check-bad: flow/handoff/check_sdc.py constraints/cpd_slice.func.sdc
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	cp constraints/cpd_slice.func.sdc $(HANDOFF_BAD)/
	if python3 flow/handoff/check_sdc.py $(HANDOFF_BAD)/cpd_slice.func.sdc > $(HANDOFF_BAD)/check_sdc.log; then \
		echo "check_sdc.py passed a copy of constraints/cpd_slice.func.sdc"; exit 1; fi
	for fault in 'source is not a standard SDC command' '[at_mean_arrival is a call of a procedure' \
			'[expr instead of a figure' 'a variable ($$) instead of a figure'; do \
		grep -qF "$$fault" $(HANDOFF_BAD)/check_sdc.log || { echo "check_sdc.py missed: $$fault"; exit 1; }; done
	@echo "handoff-check-bad: $$(grep -c '^FAIL' $(HANDOFF_BAD)/check_sdc.log) faults found in the copy"

# The placement and pin tables of doc/integration.rst are generated from the final databases as they stand,
# and this rule rebuilds nothing: regenerate them after every run that writes the databases.
handoff-doc: flow/handoff/integration_tables.py
	openroad -python -threads $(NUM_CORES) flow/handoff/integration_tables.py $(SLICE_BUILD)/final.odb \
		$(TOP_BUILD)/final.odb doc/integration.rst
