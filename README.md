# C-plane section decoder

The C-plane section decoder and beam-weight loader of a 64T64R massive-MIMO radio unit, in ASAP7 at 1.0625 GHz.
It parses O-RAN control messages over eCPRI from the fronthaul, admits each section against the air time, and
builds per-symbol schedules and ping-pong beam-weight tables in eight hardened slices, from which the beamformer
reads one PRB's entry and weights per slice in every cycle. The top level is `cpd_top`, with eight copies of the
partition `cpd_slice` and 48 SRAMs.

![cpd_top placed: the eight slices along the south edge, the top strip to the north](runs/top_place_dp.png)

The design is **not signed off**. Both levels are placed at full size (trial netlist), and both have scan
chains, clock trees and a global route with no overflow. Detailed routing has not converged at either level (the
slice's read channel is too narrow for the nets that cross it), so there is no GDS and no full sign-off run yet.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, mode `func`, SS 0.63 V 100 C, 5% OCV, 28 ps | 941 ps | placed, ideal clocks: slice +8.8 ps; top -1.2 ps, on the flow's own scan-enable tree only | trial netlist |
| Hold, both modes, SS and FF | no violation | func, after global route: slice +16.4 SS / -3.3 FF; top +13.4 SS / -23.6 FF (shift not run) | slice and top back end |
| Scan shift, mode `shift` | 100 MHz | not run | |
| Static IR drop at 1.25 x peak power, each rail | 3% (1.9% top, 0.5% slice at peak) | not run | |
| Same grid in all eight slices, meeting the top's straps at the bump pitch | | all eight slices meet the M7 straps alike (2,205 M6-M7 vias each) | top floorplan and grid |
| Slice utilization | 54% | 52% placed, before clock tree and hold buffers | trial netlist |
| Channel between slices | at most 10 um | 8.64 um | trial netlist |
| SLVT share | at most 28% of cells | 2.1% in the slice, placed | trial netlist |
| Cells at synthesis, top's own / each slice | 17,000 / 22,000 | 16,778 / 21,707 (`DESC_DEPTH` 19) | trial netlist |
| Placed instances | about 193,000 | 244,635 after the clock trees, taps excluded (listed in signoff/pending) | own targets script |
| Beam load, 64 TRX of 9-bit weights | 19 cycles | 19.5 (fronthaul limit; listed in signoff/pending) | bench, `test=workload` |
| Read rate per slice | one PRB per cycle | 1.0 | bench, `test=workload` |
| Read latency | at most 5 cycles | 4 | bench, `test=workload` |
| Pass-through latency | 2 cycles | 2, checked in every cycle of every run | bench |
| Testbench | every run passes | 10 of 10 runs pass, 22 s | `make bench` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 caught; the one survivor is unreachable from the ports | `make mutants` |
| Coverage (from RTL freeze) | 90% of lines and branches | 100% of lines, 99.8% of branches; not yet in CI | signoff coverage |

The trial netlist's figures are in runs/trial_netlist.rst, and the table of all runs in runs/README.rst.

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
    make model     # protocol model check (outside CI)
    make slice-place top-place   # both levels through detailed placement

`make ci` runs `signoff run --only lock,design,bench,mutants` on the top and the slice's bench, places the slice
with its constraint, macro and supply checks, runs `signoff run --early` on the placed slice and on the top's
netlist, and holds the placed slice to its floorplan and scan targets with `scripts/check_floorplan.tcl`, which is
also run once on a deliberately broken copy and must fail.

## Status

Closed: the specification (doc/spec.rst), the interface (doc/interface.rst), the design review table
(doc/design_review.rst), the full RTL, the reference model and testbench (doc/verification.rst), constraints by
mode, synthesis and placement of both levels.

Open: detailed routing of both levels (the slice's floorplan needs a wider read channel), fill and GDS,
hand-off views from the routed slice, IR analysis, sign-off in every mode, coverage in CI and RTL freeze.
Listed misses are in signoff/pending.

The project's own checks (`make own`, doc/own_checks.rst) stand beside sign-off: the four-state simulation, the
scan shift flush of every chain, flat timing across the levels in sta, and the targets that sign-off does not
measure. The four-state run and the scan flush pass on the netlists after the clock trees; flat timing and IR
wait for the routed levels.
