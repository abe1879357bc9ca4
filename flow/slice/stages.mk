# Slice back end: scan chains, clock tree, routing, final layout and the views for the top.
#
#   build/cpd_slice/4_1_stitch.odb     scan chains stitched, scan_chains.txt beside it
#   build/cpd_slice/4_2_cts.odb        clock tree, setup and hold repair at both corners
#   build/cpd_slice/5_1_grt.odb        pin-face blockages, global route, its repair
#   build/cpd_slice/5_2_route.odb      detailed route
#   build/cpd_slice/5_3_eco.odb        ECO on the routed wires: far clock sinks, repair at both corners, reroute
#   build/cpd_slice/5_4_cleanup.odb    the nets around the last router markers routed again
#   build/cpd_slice/5_5_clock_slew.odb clock pins over the clock slew limit at TT: SLVT drivers, then
#                                      nearer leaves and their nets rerouted
#   build/cpd_slice/5_6_setup.odb      paths that miss setup at the slow corner: SLVT, then repair and reroute
#   build/cpd_slice/6_final.*          fill, final odb, def, v, spef and gds; final.odb and final.gds beside them

.PHONY: slice-stitch slice-cts slice-grt slice-route slice-eco slice-cleanup slice-clock-slew slice-setup slice-final slice-gds
slice-stitch: $(SLICE_BUILD)/4_1_stitch.odb
slice-cts: $(SLICE_BUILD)/4_2_cts.odb
slice-grt: $(SLICE_BUILD)/5_1_grt.odb
slice-route: $(SLICE_BUILD)/5_2_route.odb
slice-eco: $(SLICE_BUILD)/5_3_eco.odb
slice-cleanup: $(SLICE_BUILD)/5_4_cleanup.odb
slice-clock-slew: $(SLICE_BUILD)/5_5_clock_slew.odb
slice-setup: $(SLICE_BUILD)/5_6_setup.odb
slice-final: $(SLICE_BUILD)/final.odb
slice-gds: $(SLICE_BUILD)/final.gds

SLICE_BACKEND := $(SLICE_COMMON) flow/slice/corners.tcl

$(SLICE_BUILD)/4_1_stitch.odb: $(SLICE_BUILD)/3_3_place_dp.odb flow/slice/scan_stitch.tcl $(SLICE_BACKEND)
	$(call SLICE_STAGE,scan_stitch,4_1_stitch)

$(SLICE_BUILD)/4_2_cts.odb: $(SLICE_BUILD)/4_1_stitch.odb flow/slice/cts.tcl $(SLICE_BACKEND)
	$(call SLICE_STAGE,cts,4_2_cts)

$(SLICE_BUILD)/5_1_grt.odb: $(SLICE_BUILD)/4_2_cts.odb flow/slice/global_route.tcl $(SLICE_BACKEND)
	$(call SLICE_STAGE,global_route,5_1_grt)

$(SLICE_BUILD)/5_2_route.odb: $(SLICE_BUILD)/5_1_grt.odb flow/slice/detail_route.tcl $(SLICE_BACKEND)
	$(call SLICE_STAGE,detail_route,5_2_route)

# ECO in three sessions: extraction, repair, and routing again from a new global route
$(SLICE_BUILD)/5_3_eco.odb: export ECO_ROUTE_PASSES = 16
$(SLICE_BUILD)/5_3_eco.odb: $(SLICE_BUILD)/5_2_route.odb flow/slice/eco.tcl flow/common/eco.tcl $(SLICE_BACKEND)
	$(call SLICE_STAGE,eco,5_3_eco_extract,ECO_STEP=extract)
	$(call SLICE_STAGE,eco,5_3_eco_repair,ECO_STEP=repair)
	$(call SLICE_STAGE,eco,5_3_eco_route,ECO_STEP=route)

# Routing cleanup on the ECO's routed database, a stage of its own
$(SLICE_BUILD)/5_4_cleanup.odb: $(SLICE_BUILD)/5_3_eco.odb flow/slice/cleanup.tcl flow/common/eco.tcl $(SLICE_BACKEND)
	$(call SLICE_STAGE,cleanup,5_4_cleanup)

# Clock pins over sign-off's clock slew at TT: their drivers take the SLVT twin, and pins still over move to
# a nearer leaf of their gated clock, whose nets are routed again
$(SLICE_BUILD)/5_5_clock_slew.odb: $(SLICE_BUILD)/5_4_cleanup.odb flow/slice/clock_slew.tcl flow/slice/reroute.tcl \
		flow/common/eco.tcl $(SLICE_BACKEND)
	$(call SLICE_STAGE,clock_slew,5_5_clock_slew_extract,CLOCK_STEP=extract)
	$(call SLICE_STAGE,clock_slew,5_5_clock_slew,CLOCK_STEP=swap)

# Setup misses left after the cleanup and the clock slew stage: SLVT on their logic cells, then repair and
# an incremental route if that does not suffice
$(SLICE_BUILD)/5_6_setup.odb: $(SLICE_BUILD)/5_5_clock_slew.odb flow/slice/setup_repair.tcl flow/slice/reroute.tcl \
		flow/common/eco.tcl $(SLICE_BACKEND)
	$(call SLICE_STAGE,setup_repair,5_6_setup)

$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/5_6_setup.odb flow/slice/finish.tcl $(SLICE_BACKEND)
	$(call SLICE_STAGE,finish,6_final)
	cp $(SLICE_BUILD)/6_final.odb $@

# The GDS is streamed from the final DEF with the platform's layer map, the cells kept as instances.
$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb flow/slice/stream_gds.py
	$(PYTHON_KLAYOUT) flow/slice/stream_gds.py $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/6_final.gds \
		2>&1 | tee $(SLICE_BUILD)/logs/6_gds.log
	cp $(SLICE_BUILD)/6_final.gds $@

