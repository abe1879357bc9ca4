# C-plane section decoder: synthesis, physical stages and checks.
#
# Build layout (build/ is not committed):
#   build/cpd_slice/synth/             ORFS work area of the slice's synthesis (results/, logs/, reports/)
#   build/cpd_slice/1_synth.v          slice netlist handed to our own stages, synth_stat.txt beside it
#   build/cpd_slice/2_1_floorplan.odb  outline, macros, rows and taps, pins, port buffers, south strip fence
#   build/cpd_slice/2_2_pdn.odb        power grid
#   build/cpd_slice/2_3_scan.odb       scan flops swapped in
#   build/cpd_slice/3_1_place_gp.odb   global placement
#   build/cpd_slice/3_2_place_repair.odb  ties, repair_design, repair_timing
#   build/cpd_slice/3_3_place_dp.odb   detailed placement, the placed database
#   build/cpd_slice/logs/, reports/    a log for each stage and check, timing reports
#   build/cpd_top/synth/               ORFS work area of the top's synthesis (cpd_slice as an empty box)
#   build/cpd_top/1_synth.v            top netlist, synth_stat.txt beside it
#   build/cpd_top/...                  the top's own stages, in flow/top/top.mk (included at the end)
#
# A stage script runs in OpenROAD from the project root. It reads the previous stage's database named
# above from STAGE_DIR and writes its own there. Every tool run is pinned to NUM_CORES threads.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

export PROJECT_DIR := $(CURDIR)
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export VT_LIST := RVT LVT SLVT
# Every result in runs/ was made at 8 threads: the placer and the router repeat exactly only at the same
# count, so it is pinned here.
export NUM_CORES ?= 8

OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit

# Sources keep the date at which their content last changed, so a new checkout redoes only the stages
# whose inputs differ (scripts/restamp.py). Runs once, in the top-level make.
ifeq ($(MAKELEVEL),0)
RESTAMPED := $(shell python3 scripts/restamp.py)
endif

# Synthesis through ORFS
# The platform overwrites DONT_USE_CELLS, so it goes on make's command line. DFFHQx4 has no scan twin and
# is barred, so every flop maps to DFFHQN, which the scan stage swaps for SDFH. SLVT is barred in synthesis
# only. ABC then maps to RVT and LVT, and repair adds SLVT where a path needs it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)'

SLICE_BUILD := build/cpd_slice
SLICE_ORFS := $(PROJECT_DIR)/$(SLICE_BUILD)/synth
SLICE_ORFS_RESULT := $(SLICE_ORFS)/results/asap7/cpd_slice/base
SLICE_RTL := $(wildcard rtl/slice/*.v rtl/common/*.v rtl/*.vh)

TOP_BUILD ?= build/cpd_top
TOP_ORFS := $(PROJECT_DIR)/$(TOP_BUILD)/synth
TOP_ORFS_RESULT := $(TOP_ORFS)/results/asap7/cpd_top/base
TOP_RTL := $(wildcard rtl/top/*.v rtl/common/*.v rtl/slice/*.v rtl/*.vh)

.PHONY: synth synth-slice synth-top
synth: synth-slice synth-top
synth-slice: $(SLICE_BUILD)/1_synth.v
synth-top: $(TOP_BUILD)/1_synth.v

$(SLICE_BUILD)/1_synth.v: $(SLICE_RTL) constraints/cpd_slice.func.sdc flow/synth/cpd_slice.mk
	rm -rf $(SLICE_ORFS)
	$(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/synth/cpd_slice.mk WORK_HOME=$(SLICE_ORFS) $(SLICE_ORFS_RESULT)/1_2_yosys.v
	cp $(SLICE_ORFS)/reports/asap7/cpd_slice/base/synth_stat.txt $(SLICE_BUILD)/synth_stat.txt
	cp $(SLICE_ORFS_RESULT)/1_2_yosys.v $@

$(TOP_BUILD)/1_synth.v: $(TOP_RTL) constraints/cpd_top.func.sdc flow/synth/cpd_top.mk flow/synth/cpd_top_canonicalize.tcl
	rm -rf $(TOP_ORFS)
	$(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/synth/cpd_top.mk WORK_HOME=$(TOP_ORFS) $(TOP_ORFS_RESULT)/1_2_yosys.v
	cp $(TOP_ORFS)/reports/asap7/cpd_top/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt
	cp $(TOP_ORFS_RESULT)/1_2_yosys.v $@

# Slice stages
SLICE_STAGE = mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports && \
	$(3) STAGE_DIR=$(SLICE_BUILD) $(OPENROAD) flow/slice/$(1).tcl 2>&1 | tee $(SLICE_BUILD)/logs/$(2).log

.PHONY: slice-floorplan slice-pdn slice-scan slice-place-gp slice-place-repair slice-place
slice-floorplan: $(SLICE_BUILD)/2_1_floorplan.odb
slice-pdn: $(SLICE_BUILD)/2_2_pdn.odb
slice-scan: $(SLICE_BUILD)/2_3_scan.odb
slice-place-gp: $(SLICE_BUILD)/3_1_place_gp.odb
slice-place-repair: $(SLICE_BUILD)/3_2_place_repair.odb
slice-place: $(SLICE_BUILD)/3_3_place_dp.odb

SLICE_COMMON := flow/common/kit.tcl flow/common/pins.tcl flow/common/macros.tcl flow/common/report.tcl \
                flow/slice/geometry.tcl flow/slice/wire_rc.tcl constraints/cpd_slice.func.sdc

$(SLICE_BUILD)/2_1_floorplan.odb: $(SLICE_BUILD)/1_synth.v flow/slice/floorplan.tcl $(SLICE_COMMON)
	$(call SLICE_STAGE,floorplan,2_1_floorplan)

$(SLICE_BUILD)/2_2_pdn.odb: $(SLICE_BUILD)/2_1_floorplan.odb flow/slice/pdn.tcl $(SLICE_COMMON)
	$(call SLICE_STAGE,pdn,2_2_pdn)

$(SLICE_BUILD)/2_3_scan.odb: $(SLICE_BUILD)/2_2_pdn.odb flow/slice/scan.tcl $(SLICE_COMMON)
	$(call SLICE_STAGE,scan,2_3_scan)

$(SLICE_BUILD)/3_1_place_gp.odb: $(SLICE_BUILD)/2_3_scan.odb flow/slice/place_gp.tcl $(SLICE_COMMON)
	$(call SLICE_STAGE,place_gp,3_1_place_gp)

$(SLICE_BUILD)/3_2_place_repair.odb: $(SLICE_BUILD)/3_1_place_gp.odb flow/slice/place_repair.tcl \
		flow/common/scan_enable.tcl $(SLICE_COMMON)
	$(call SLICE_STAGE,place_repair,3_2_place_repair)

$(SLICE_BUILD)/3_3_place_dp.odb: $(SLICE_BUILD)/3_2_place_repair.odb flow/slice/place_dp.tcl $(SLICE_COMMON)
	$(call SLICE_STAGE,place_dp,3_3_place_dp)

# Checks
SLICE_CHECK_DB ?= $(SLICE_BUILD)/3_3_place_dp.odb
.PHONY: slice-check slice-image slice-early top-early
slice-check: $(SLICE_CHECK_DB) scripts/check_floorplan.tcl flow/slice/geometry.tcl
	CHECK_ODB=$(SLICE_CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(SLICE_BUILD)/logs/check_floorplan.log

# The floorplan check must fail on a broken copy of the placed slice, naming each fault.
.PHONY: slice-check-bad
slice-check-bad: $(SLICE_BUILD)/3_3_place_dp.odb scripts/check_floorplan.tcl scripts/check_floorplan.bad.tcl
	CHECK_ODB=$< BAD_ODB=$(SLICE_BUILD)/check_bad.odb $(OPENROAD) scripts/check_floorplan.bad.tcl > $(SLICE_BUILD)/logs/check_bad.log 2>&1
	if CHECK_ODB=$(SLICE_BUILD)/check_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(SLICE_BUILD)/logs/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a broken database"; exit 1; fi
	grep '^FAIL' $(SLICE_BUILD)/logs/check_floorplan_bad.log
	for fault in 'u_wt_1.u_ram is R0' 'bf_rsp_valid is on the top edge' 'within the halo of u_sched_2' 'SE does not come from scan_en' 'up to M6'; do \
		grep -q "$$fault" $(SLICE_BUILD)/logs/check_floorplan_bad.log || { echo "check_floorplan missed: $$fault"; exit 1; }; done

# Small layout picture of a slice stage for a run record: make slice-image IMAGE=runs/NAME.png
IMAGE ?= $(SLICE_BUILD)/3_3_place_dp.png
slice-image: $(SLICE_BUILD)/3_3_place_dp.odb flow/common/layout_image.py
	openroad -python flow/common/layout_image.py $< $(IMAGE) 0.25

slice-early: $(SLICE_BUILD)/3_3_place_dp.odb
	signoff run signoff/cpd_slice.toml --early $< -j 2

top-early: $(TOP_BUILD)/1_synth.v
	signoff run signoff/cpd_top.toml --early $< -j 2

# Function checks: sign-off's bench on both levels, and mutants on the top (the slice is tested where it
# stands, by the top's bench)
SIGNOFF_JOBS ?= 6
.PHONY: bench mutants coverage model
bench:
	signoff run signoff/cpd_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench-top
	signoff run signoff/cpd_slice.toml --only lock,design,bench -j 2 --out build/signoff/bench-slice

mutants:
	signoff run signoff/cpd_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants-top

coverage:
	signoff run signoff/cpd_top.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/signoff/coverage-top

# Protocol model check, outside CI
model:
	model/murphi/run.sh

# CI: the top's bench, mutants and coverage, the slice's bench, the slice placed with its constraint, macro
# and supply checks on the way, the early check on the placed slice and on the top's netlist, and the
# floorplan check with its deliberate failure. The slice goes on past global placement to a legal
# placement, which the floorplan check and the tap rule need. The three groups run side by side.
.PHONY: ci ci-function ci-slice ci-top
ci:
	$(MAKE) -j 3 --output-sync=target ci-function ci-slice ci-top

ci-function:
	signoff run signoff/cpd_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci-top
	signoff run signoff/cpd_slice.toml --only lock,design,bench -j 2 --out build/signoff/ci-slice

ci-slice:
	$(MAKE) slice-place
	$(MAKE) slice-early slice-check slice-check-bad

ci-top:
	$(MAKE) synth-top
	$(MAKE) top-early

# Sign-off from the committed files, with the release bars: each level to GDS, the slice's views for the top,
# sign-off of both levels in every mode and corner, then the hand-off views and the project's own checks. The
# slice's sign-off runs beside the top's stages and its sign-off, and the hand-off beside the own checks. Every
# step runs, and the target fails at the end if any of them failed. It takes hours, so it stays out of CI. A
# release run compares its figures with runs/signoff.csv and may not write it: a run of its own does
# (SIGNOFF_FLAGS=--record).
SIGNOFF_RUN_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 10
SIGNOFF_FLAGS ?= --release
.PHONY: signoff signoff-slice signoff-top
signoff:
	status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-slice signoff-top || status=1; \
	$(MAKE) --no-print-directory -k -j 2 handoff own OWN_THREADS=6 || status=1; \
	exit $$status

signoff-slice: $(SLICE_BUILD)/final.gds
	signoff run signoff/cpd_slice.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cpd_slice

signoff-top: $(TOP_BUILD)/final.gds slice-views-final
	signoff run signoff/cpd_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cpd_top

.PHONY: clean-slice clean-top
clean-slice:
	rm -rf $(SLICE_BUILD)/synth $(SLICE_BUILD)/*.odb $(SLICE_BUILD)/1_synth.v $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
clean-top:
	rm -rf $(TOP_ORFS) $(TOP_BUILD)/1_synth.v

include flow/top/top.mk
include flow/handoff/pictures.mk
include flow/own.mk
include flow/slice/stages.mk
include flow/top/stages.mk
include flow/handoff/handoff.mk
