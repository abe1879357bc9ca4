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
| Setup, mode `func`, SS 0.63 V 100 C, 5% OCV, 28 ps | 941 ps | slice -49.7 ps (87 endpoints, slot state to descriptor entries); top -52.4 ps (12 endpoints, fronthaul inputs) | slice and top sign-off |
| Hold, both modes, SS and FF | no violation | slice +3.3 ps SS, -13.3 ps FF (22 endpoints, scan hops); top -10.5 ps FF (16 scan hops), output hold -11.8 ps FF | slice and top sign-off |
| Scan shift, mode `shift` | 100 MHz | slice: setup +149 ps at SS, hold as in `func`; all 36 chains flush on the final netlists of both levels | slice sign-off; own scan shift script |
| Static IR drop at 1.25 x peak power, each rail | 3% (1.9% top, 0.5% slice at peak) | top from the bumps 0.95% VDD, 1.09% VSS at 386.9 mW; slice 0.39% VDD, 0.37% VSS at 43.9 mW (TT, workload); per slice instance with the top drop added, 1.19% VDD and 1.36% VSS | top and slice sign-off; own targets script |
| Same grid in all eight slices, meeting the top's straps at the bump pitch | | all eight slices meet the M7 straps alike (2,205 M6-M7 vias each) | top floorplan and grid |
| Slice utilization | 54% | 52.5% routed | slice sign-off |
| Channel between slices | at most 10 um | 8.64 um | trial netlist |
| SLVT share | at most 28% of cells | 4.3% in the slice, 3.1% in the top, 4.2% in all, routed | own targets script |
| Cells at synthesis, top's own / each slice | 17,000 / 22,000 | 16,778 / 21,707 (`DESC_DEPTH` 19) | trial netlist |
| Placed instances | about 193,000 | 230,474 routed (27,314 in the top, 25,395 in each slice with its SRAMs), taps and fill excluded, 19.4% over (listed in signoff/pending) | own targets script |
| Detailed routing, router violations | none | slice 1,663 after seven passes, in front of one weight table's pins; top 21 | slice and top routing |
| Beam load, 64 TRX of 9-bit weights | 19 cycles | 19.5 (fronthaul limit; listed in signoff/pending) | bench, `test=workload` |
| Read rate per slice | one PRB per cycle | 1.0 | bench, `test=workload` |
| Read latency | at most 5 cycles | 4 | bench, `test=workload` |
| Pass-through latency | 2 cycles | 2, checked in every cycle of every run | bench |
| Testbench | every run passes | 10 of 10 runs pass | CI |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 caught at the top; the one survivor is unreachable from the ports | CI |
| Coverage (from RTL freeze) | 90% of lines and branches | 100% of lines, 99.8% of branches at the top | CI |

Runs: runs/slice_routing.rst (slice routing), runs/top_routing.rst (top routing), runs/trial_netlist.rst (trial
netlist) and the table of all runs in runs/README.rst. "Slice sign-off" is `signoff run signoff/cpd_slice.toml` on
the routed slice of the slice routing run, in both modes at SS, TT and FF.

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

The slice's stages write `build/cpd_slice/final.odb` and `final.gds`. The top is placed and routed against views
of the slice's clock tree database (`build/cpd_slice/views_cts`), so that it can start while the slice routes;
sign-off, flat timing and the hand-off read the views of the routed slice (`build/cpd_slice/views`). The two
abstracts are the same file.

## Status

RTL freeze is declared (runs/rtl_freeze.rst): from here on an RTL change needs a reason from a report, a review
finding or a failing test.

Closed: the specification (doc/spec.rst), the interface (doc/interface.rst), the design review table
(doc/design_review.rst), the full RTL, the reference model and testbench (doc/verification.rst), constraints by
mode, synthesis, scan chains, clock trees, routing, fill and GDS of both levels, the slice's sign-off run in both
modes, and coverage in CI.

Open, with every miss in signoff/pending:

- The slice's detailed routing stops with 1,663 violations in one patch in front of a weight table's pins, which
  also gives the deck markers and the shorts that sign-off finds. Setup misses by 49.7 ps and hold by 13.3 ps.
- The top's sign-off ran in parts (runs/top_routing.rst): power and IR pass, and lock, design, size, structure,
  equivalence, placement, grid, macros and crossings pass. Slack misses setup by 52.4 ps at SS and hold by up to
  11.8 ps at FF, LVS finds 9 shorts (VDD to VSS among them), and 132 pins miss the slew limit. Its clocks,
  DRC, routing, gate-level simulation and RTL match did not finish in this pass.
- The project's own flat timing across the levels, and the port clock skew that reads its arrivals, did not run in
  this pass, because they need the top's sign-off parasitics. The scan flush of all 36 chains on the final netlists
  and the IR drop per slice instance pass.

The project's own checks (`make own`, doc/own_checks.rst) stand beside sign-off: the four-state simulation, the
scan shift flush of every chain, flat timing across the levels in sta, and the targets that sign-off does not
measure.
