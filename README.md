# C-plane section decoder

The C-plane section decoder and beam-weight loader of a 64T64R massive-MIMO radio unit, in ASAP7 at 1.0625 GHz.
It parses O-RAN control messages over eCPRI from the fronthaul, admits each section against the air time, and
builds per-symbol schedules and ping-pong beam-weight tables in eight hardened slices, from which the beamformer
reads one PRB's entry and weights per slice in every cycle. The top level is `cpd_top`, with eight copies of the
partition `cpd_slice` and 48 SRAMs.

![cpd_top placed: the eight slices along the south edge, the top strip to the north](runs/top_place_dp.png)

The design is **not signed off**. Both levels have been taken to a routed database and a GDS at full size, and
`signoff` has judged the slice in both modes and the top in part; the figures below name the run behind them. The RTL is frozen
(runs/rtl_freeze.rst). What failed is listed in signoff/pending with its figure.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, mode `func`, SS 0.63 V 100 C, 5% OCV, 28 ps | 941 ps | slice -40.7 ps after its ECO (43 endpoints, slot state to descriptor candidates); top -52.4 ps (12 endpoints, fronthaul inputs), +9.3 ps after the top's ECO in the flow's timing, not yet signed off | slice ECO sign-off; top sign-off; top ECO |
| Hold, both modes, SS and FF | no violation | slice passes after its ECO; top -10.5 ps FF (16 scan hops) and output hold -11.8 ps FF, +3.5 ps after the top's ECO in the flow's timing | slice ECO sign-off; top sign-off; top ECO |
| Flat timing across the levels (own check) | no violation | setup -151.6 ps SS, hold -134.5 ps FF: the top's registers are clocked 185 ps (SS) after the slices' | own flat timing, top of the routing pass with the slice after its ECO |
| Port register clock skew | within 47 ps of the mean | slice passes after its ECO; top 110 ps at SS (52 of 1,129 port registers); flat 277 ps | slice ECO sign-off; top sign-off; own targets script |
| Scan shift, mode `shift` | 100 MHz | slice: setup +199 ps at SS after its ECO, hold as in `func`; all 36 chains flush on the netlists of the top's routing pass and the slice after its ECO | slice ECO sign-off; own scan shift script |
| Static IR drop at 1.25 x peak power, each rail | 3% (1.9% top, 0.5% slice at peak) | top from the bumps 0.95% VDD, 1.09% VSS at 386.9 mW; slice 0.39% VDD, 0.37% VSS at 43.9 mW (TT, workload); per slice instance with the top drop added, 1.19% VDD and 1.36% VSS | top and slice sign-off; own targets script |
| Same grid in all eight slices, meeting the top's straps at the bump pitch | | all eight slices meet the M7 straps alike (2,205 M6-M7 vias each) | top floorplan and grid |
| Slice utilization | 54% | 52.5% routed | slice sign-off |
| Channel between slices | at most 10 um | 8.64 um | trial netlist |
| SLVT share | at most 28% of cells | 4.6% in the slice after its ECO, 3.1% in the top, 4.4% in all | own targets script |
| Cells at synthesis, top's own / each slice | 17,000 / 22,000 | 16,778 / 21,707 (`DESC_DEPTH` 19) | trial netlist |
| Placed instances | about 193,000 | 231,434 (27,314 in the top, 25,515 in each slice with its SRAMs after its ECO), taps and fill excluded, 19.9% over (listed in signoff/pending) | own targets script |
| Detailed routing, router violations | none | slice 1,123 after its ECO (1,663 before), 1,092 of them in front of one weight table's write data pins; top 21, 1 after the top's ECO | slice ECO; top routing; top ECO |
| Beam load, 64 TRX of 9-bit weights | 19 cycles | 19.5 (fronthaul limit; listed in signoff/pending) | bench, `test=workload` |
| Read rate per slice | one PRB per cycle | 1.0 | bench, `test=workload` |
| Read latency | at most 5 cycles | 4 | bench, `test=workload` |
| Pass-through latency | 2 cycles | 2, checked in every cycle of every run | bench |
| Testbench | every run passes | 11 of 11 runs pass | CI |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 19 of 20; slice 28 of 30 and 16 of 20 (survivors listed in doc/verification.rst) | CI (top); slice mutant run |
| Coverage (from RTL freeze) | 90% of lines and branches | top 100% of lines, 99.8% of branches; slice 100% of both | CI (top); slice sign-off |

Runs: runs/eco_pass.rst (slice ECO, top ECO, top sign-off, flat timing), runs/slice_routing.rst (slice routing),
runs/top_routing.rst (top routing), runs/trial_netlist.rst (trial netlist) and the table of all runs in
runs/README.rst. "Slice ECO sign-off" is `signoff run signoff/cpd_slice.toml` on the slice after its ECO stage, and
"top sign-off" the same on the top of the routing pass, both in both modes at SS, TT and FF. "Top ECO" figures are
the flow's own extracted timing of the top's ECO run, which has not been signed off.

## Tools

| Tool | Used for |
|---|---|
| `signoff` (installed command) | sign-off of each level, configured in signoff/ |
| OpenROAD and OpenROAD-flow-scripts | synthesis through ORFS, then our own Tcl stages |
| Yosys with read_slang | synthesis and RTL reading |
| Verilator | the testbench and unit benches |
| Icarus Verilog | unit benches and the four-state simulation |
| rumur (Debian package) | the protocol model check |
| KLayout | layout pictures and GDS |
| Python 3 | reference model, case generator, bump map and scripts |

The ASAP7 platform is taken from the installed OpenROAD-flow-scripts, and no kit file is kept in this repository.

## Running

    make ci        # the test command: what CI runs on every landing
    make bench     # sign-off's testbench check on both levels
    make mutants   # testbench, then sign-off's mutants on the top
    make coverage  # testbench, then sign-off's coverage on the top
    make model     # protocol model check (outside CI)
    make slice-place top-place   # both levels through detailed placement
    make signoff   # both levels to GDS, sign-off of each in every mode and corner, then the own checks (hours)

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on the top and the slice's bench, places the
slice with its constraint, macro and supply checks, runs `signoff run --early` on the placed slice and on the top's
netlist, and holds the placed slice to its floorplan and scan targets with `scripts/check_floorplan.tcl`, which is
also run once on a deliberately broken copy and must fail. On a clean clone with an empty HOME it took about 25
minutes.

The slice's stages write `build/cpd_slice/final.odb` and `final.gds`. Both levels end with an ECO stage on the
routed database before fill (`flow/slice/eco.tcl`, `flow/top/eco.tcl`). The top is placed and routed against views
of the slice's clock tree database (`build/cpd_slice/views_cts`), so that it can start while the slice routes;
sign-off, flat timing and the hand-off read the views of the routed slice (`build/cpd_slice/views`). The two
abstracts are the same file.

## Status

RTL freeze is declared (runs/rtl_freeze.rst): from here on an RTL change needs a reason from a report, a review
finding or a failing test.

Closed: the specification (doc/spec.rst), the interface (doc/interface.rst), the design review table
(doc/design_review.rst), the full RTL, the reference model and testbench (doc/verification.rst), constraints by
mode, synthesis, scan chains, clock trees, routing, fill and GDS of both levels, a whole sign-off run of each level
in both modes, the slice's mutant bars, and coverage in CI.

Open, with every miss in signoff/pending:

- The slice's ECO stage (runs/eco_pass.rst) fixed its hold, port skew and far clock sinks, and routing it again
  left 1,123 router violations, 1,092 of them in front of the write data pins of one weight table, which also give
  the deck markers and the LVS shorts. Setup misses by 40.7 ps at SS after that route.
- The top's whole sign-off run on the routing pass fails on routing, DRC, clocks and the slice's level, and misses
  setup by 52.4 ps and hold by up to 11.8 ps. The top's ECO stage closes setup, hold and slew in the flow's timing
  and leaves one router violation, but it ran against the slice's views from before the slice's ECO and has not
  been signed off, so the next `make` repeats it.
- Our flat timing across the levels misses setup by 152 ps and hold by 135 ps, because the top's registers are
  clocked about 185 ps after the slices' at SS. The slice's timing views carry one clock-to-output arc a pin, from
  the late analysis, so the top's sign-off reads hold out of the slices about 70 ps better than flat timing does.
  The next step is to take delay buffers out of the top's register tree.
- Placed instances are 19.9% over the plan's 193,000, and a beam takes 19.5 cycles against the locked 19, which we
  hold to be misstated.

The project's own checks (`make own`, doc/own_checks.rst) stand beside sign-off: the four-state simulation, the
scan shift flush of every chain, flat timing across the levels in sta, and the targets that sign-off does not
measure.
