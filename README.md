# C-plane section decoder

The C-plane section decoder and beam-weight loader of a 64T64R massive-MIMO radio unit, in ASAP7 at 1.0625 GHz.
It parses O-RAN control messages over eCPRI from the fronthaul, admits each section against the air time, and
builds per-symbol schedules and ping-pong beam-weight tables in eight hardened slices, from which the beamformer
reads one PRB's entry and weights per slice in every cycle. The top level is `cpd_top`, with eight copies of the
partition `cpd_slice` and 48 SRAMs.

![cpd_top placed: the eight slices along the south edge, the top strip to the north](runs/top_place_dp.png)

The design is **not signed off**, and release 1.0 has not been cut. Both levels were taken to a routed database
and a GDS at full size in the previous pass and judged by `signoff` in both modes. This pass changed the clock
structure of both levels, the slice's SRAM clocks, wire estimates and pin faces, and the top's pin fields, and
rebuilt both levels from their floorplans; the figures below name the run behind them, and runs from before this
pass are marked so. The RTL is frozen (runs/rtl_freeze.rst). What failed is listed in signoff/pending with its
figure.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, mode `func`, SS 0.63 V 100 C, 5% OCV, 28 ps | 941 ps | slice -11.4 ps (8 endpoints, descriptor buffer to schedule writer), -40.7 ps in the previous pass; top -52.4 ps (previous pass, fronthaul inputs) | slice sign-off of this pass; top sign-off of the previous pass |
| Hold, both modes, SS and FF | no violation | slice passes; top -10.5 ps FF and output hold -11.8 ps FF (previous pass); this pass's top reads -56.7 ps FF at global route, before its ECO | slice sign-off of this pass; top sign-off of the previous pass; runs/top_pin_field.rst |
| Flat timing across the levels (own check) | no violation | setup -133.1 ps SS, hold -20.1 ps SS and -31.3 ps FF with both levels' parasitics stitched at the slice pins, on the previous pass's databases; not yet run on this pass | own flat timing (runs/top_clock_balance.rst) |
| Top registers against the slices' registers | within 15 ps at SS and FF | clk -2.0 ps SS, +8.9 ps FF; ring_clk -10.6 ps SS, +11.0 ps FF at the top's clock-tree stage, against the slice's clock-tree-stage insertion | runs/top_clock_balance.rst |
| Port register clock skew | within 47 ps of the mean | slice passes; top 110 ps at SS (previous pass), port registers still spread over 105 to 151 ps at the clock-tree stage of this pass | slice sign-off of this pass; runs/top_pin_field.rst |
| Scan shift, mode `shift` | 100 MHz | all 36 chains flush on the netlists of the previous pass | own scan shift script |
| Static IR drop at 1.25 x peak power, each rail | 3% (1.9% top, 0.5% slice at peak) | worst slice instance 1.89% VDD, 2.44% VSS with the slices solved as wires; top 0.95% VDD, 1.09% VSS at 386.9 mW (previous pass) | doc/ir_drop.rst; top and slice sign-off of the previous pass |
| Same grid in all eight slices, meeting the top's straps at the bump pitch | | all eight slices meet the M7 straps alike (1,050 VDD and 1,008 VSS M6-M7 vias each) | doc/bump_map.rst (previous pass) |
| Slice utilization | 54% | 52.4% placed | floorplan check, this pass |
| Channel between slices | at most 10 um | 8.64 um | trial netlist |
| SLVT share | at most 28% of cells | 4.7% in the slice at its clock-tree stage | slice clock-tree stage, this pass |
| Cells at synthesis | about 193,000 | 190,453 (16,797 top + 8 x 21,707), 1.3% under | own targets script |
| Placed instances, by kind | reported | 231,434 in the previous pass, of them 11,429 hold buffers (doc/spec.rst gives the table by kind); the slice of this pass has 24,652 placed instances with 297 hold buffers, against 25,515 with 1,312 | own targets script; runs/slice_sram_clock.rst |
| Detailed routing, router violations | none | slice 1 after its ECO stage (1,123 in the previous pass), 4 at its route stage; top 0 at its route stage in this pass (21 in the previous pass), not yet signed off | slice sign-off of this pass; top routing of this pass (runs/top_pin_field.rst) |
| Beam load, 64 TRX of 9-bit weights | 19 cycles | 19 (extension 1 alone); 19.5 cycles a section with its header | bench, `test=workload` |
| Read rate per slice | one PRB per cycle | 1.0 | bench, `test=workload` |
| Read latency | at most 5 cycles | 4 | bench, `test=workload` |
| Pass-through latency | 2 cycles | 2, checked in every cycle of every run | bench |
| Testbench | every run passes | 11 of 11 runs pass | CI |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 19 of 20; slice 28 of 30 and 16 of 20 (survivors listed in doc/verification.rst) | CI (top); slice mutant run |
| Coverage (from RTL freeze) | 90% of lines and branches | top 100% of lines, 99.8% of branches; slice 100% of both | CI (top); slice sign-off |

"Slice sign-off of this pass" is `signoff run signoff/cpd_slice.toml` with every check but the function checks
(bench, coverage, mutants, gate-level simulation, equivalence, power and IR, which CI and the previous pass ran) on
the slice rebuilt in this pass: 15 checks pass, DRC among them (on 40 of the die's 200 windows) and the clocks'
slew; setup, one routing short (also an LVS short) and 4 slew pins over 0.32 ns are open. "Previous pass" figures
come from the whole sign-off runs of runs/eco_pass.rst. The top of this pass reached detailed route with no router
violation; its ECO stage, sign-off and flat timing on the new databases did not run in this pass.

## Exit criteria

| Criterion | State | Run |
|---|---|---|
| Static IR drop at 1.25 x peak within 3% per rail in every slice instance and in the top | met on the previous pass's routed grid (worst 2.44%, VSS of `u_slice_7`) | doc/ir_drop.rst |
| Setup and hold closed in `func` and `shift` at SS and FF with the grid in place, in sign-off and in flat timing | not met | this table |
| The same grid in all eight instances, meeting the top's straps at the bump pitch | met on the previous pass | doc/bump_map.rst, doc/power_grid.rst |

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
    make signoff   # both levels to GDS, sign-off of each in every mode and corner, the hand-off, the own checks (hours)
    make handoff   # the hand-off views from the final databases (doc/integration.rst)

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on the top and the slice's bench, places the
slice with its constraint, macro and supply checks, runs `signoff run --early` on the placed slice and on the top's
netlist, and holds the placed slice to its floorplan and scan targets with `scripts/check_floorplan.tcl`, which is
also run once on a deliberately broken copy and must fail.

Both levels end with an ECO stage on the routed database before fill (`flow/slice/eco.tcl`, `flow/top/eco.tcl`).
The top is placed against views of the slice's clock tree database (`build/cpd_slice/views_cts`), so that it can
start while the slice routes. Its clock-tree stage balances its registers on the routed slice's measured insertion
delay, and its ECO, sign-off, flat timing and the hand-off read the views of the routed slice
(`build/cpd_slice/views`). Each view is written in a session of its own, and the fast one carries the early
clock-to-output arcs.

## Status

RTL freeze is declared (runs/rtl_freeze.rst): from here on an RTL change needs a reason from a report, a review
finding or a failing test. The RTL is unchanged in this pass.

Closed: the specification (doc/spec.rst), the interface (doc/interface.rst), the design review table
(doc/design_review.rst), the full RTL, the reference model and testbench (doc/verification.rst), constraints by
mode, synthesis, scan chains, clock trees, routing, fill and GDS of both levels, the slice's mutant bars, coverage in
CI, the beam-load figure as the specification counts it, the hand-off scripts (`make handoff`), and the supply
documents (doc/bump_map.rst, doc/ir_drop.rst, doc/power_grid.rst).

Changed in this pass, with its record:

- The slice's SRAMs are clocked 50 to 70 ps ahead of its flops from a higher branch of the register tree, so no
  hold buffer stands at an SRAM pin (runs/slice_sram_clock.rst). Its router left 4 violations at the route stage and 1 after the ECO
  stage's route, against 1,665 and 1,123, and its sign-off now passes DRC and the clocks' slew, with setup at
  -11.4 ps.
- The slice has a strong buffer beside each clock pin, its views carry the mean insertion delay of each clock and,
  in the fast view, the early clock-to-output arcs, and the top's clock-tree stage builds its delay chain on that
  insertion by measurement (runs/top_clock_balance.rst). Flat timing stitches both levels' parasitics at the slice
  pins, which showed it had read the slice pins' clock 100 ps early.
- The slice's wire estimates are fitted to its routed extraction (runs/slice_rc_calibration.rst), which takes the
  placement-stage error on its worst paths from 52 to 17 ps.
- The top's west and east pin fields are free of cells and of the first M5 strap, and its register tree has
  tighter leaves (runs/top_pin_field.rst). Both levels build `scan_en` as a planned buffer tree.

Open, with every miss in signoff/pending:

- The top of this pass was still in detailed route when the pass was recorded; its ECO, sign-off and flat timing
  on the new databases are the next run.
- The top's register tree spreads its port registers over 105 to 151 ps at SS, so the top's port skew (47 ps) is
  not met. The builder still repairs long clock wires after it has balanced the tree.
- The slice's hold into its inputs now has to come from the top, which its ECO stage repairs; the top's hold read
  -56.7 ps at FF at global route.
- Release 1.0 waits for a `make signoff` from a clean checkout that passes.

The project's own checks (`make own`, doc/own_checks.rst) stand beside sign-off: the four-state simulation, the
scan shift flush of every chain, flat timing across the levels in sta, and the targets that sign-off does not
measure.
