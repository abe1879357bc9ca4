# C-plane section decoder

The C-plane section decoder and beam-weight loader of a 64T64R massive-MIMO radio unit, in ASAP7 at 1.0625 GHz.
It parses O-RAN control messages over eCPRI from the fronthaul, admits each section against the air time, and
builds per-symbol schedules and ping-pong beam-weight tables in eight hardened slices, from which the beamformer
reads one PRB's entry and weights per slice in every cycle. The top level is `cpd_top`, with eight copies of the
partition `cpd_slice` and 48 SRAMs.

![cpd_top, release 1.3, from its final GDS: the eight slices along the south edge and the top strip to the north, cells coloured by unit, SRAMs outlined (runs/release_1_3.rst)](runs/release_1_3_top.png)

The current release is 1.3 (run record runs/release_1_3.rst): release 1.2 with the slice register `ENTRIES_PEAK`
added as an ECO on release 1.2's routed slice. The change is four patches in eco/entries_peak (RTL, interface and
specification text, model, bench) that make applies to a copy in build/eco/src; the repository's RTL, model and
bench stay release 1.2's, and `make signoff` still builds release 1.2 (commit b6514c3, runs/release_1_2.rst) and
then the ECO on its databases. runs/releases.rst lists every release with its commit, build and verdict.

## Release 1.3

Release 1.3 signs off at both levels with the release bars on its ECO configurations, and release 1.2's
configurations are unchanged (runs/release_1_3.rst):

| Check | Release 1.3 | Release 1.2 |
|---|---|---|
| Sign-off, slice (`signoff/cpd_slice_eco.toml`) | SIGNOFF PASS, 30 passed, `frozen` included | SIGNOFF PASS, 29 passed |
| Sign-off, top (`signoff/cpd_top_eco.toml`) | SIGNOFF PASS, 32 passed, `frozen` and `levels` included | SIGNOFF PASS, 31 passed |
| ECO in the slice (frozen figures against their goals) | 152 cells added (at most 152), 35 removed (35), 0 resized or moved, 305 nets rerouted (320) | |
| Top (frozen) | nothing added, removed, moved or rerouted; the same database | |
| Setup `func` SS, slice and top | +7.0 ps, +24.4 ps | +6.6 ps, +24.4 ps |
| Hold FF, slice and top | +1.5 ps, +5.2 ps | the same |
| Slice clock slew, limit 60 ps | 59.88 ps | 59.88 ps |
| Flat `ring_clk` port register skew at FF, limit 47 ps | 46 ps | 46 ps |
| Own checks on the ECO (`make own-eco`) | all pass; 36 chains in 1,717 shift cycles, flat timing +7.0 / +1.5 ps | all pass |

The ECO is a script on release 1.2's final slice (`flow/eco/slice_eco.tcl`): the changed registers' cones come
from the patched slice synthesized by the release's script, are placed in free sites beside the register block
with no existing cell moved, and their nets are routed incrementally. The new flops join scan chain 2. The top
keeps release 1.2's database and is signed off again on the new slice's views and GDS. One `make signoff` from a
clean checkout through both releases has not yet been run; each stage and sign-off run of release 1.3 was started
by hand in one checkout (runs/release_1_3.rst).

## Targets and results

The results are those of release 1.2: sign-off of both levels with the release bars by `make signoff`, and the
hand-off views and the own checks on the same databases.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, mode `func`, SS 0.63 V 100 C, 5% OCV, 28 ps | 941 ps | slice +6.6 ps; top +24.4 ps; `shift` +187.4 ps (slice) and +259.8 ps (top) | release 1.2 sign-off |
| Hold, both modes, SS and FF | no violation | slice +1.5 ps at FF; top +5.2 ps at FF | release 1.2 sign-off |
| Flat timing across the levels (own check) | no violation | passes: `func` setup +6.6 ps at SS, hold +1.5 ps at FF; `shift` setup +90.2 ps at SS, hold +3.5 ps at FF | own flat timing of release 1.2 |
| Top registers against every slice instance's registers (own check) | within 15 ps at SS and FF | `clk` 10.5 ps SS, 10.7 ps FF; `ring_clk` 5.9 ps SS, 6.8 ps FF (14.7 and 16.8 ps in release 1.1, runs/ring_clk_branch.rst) | own targets `level_clock_balance` of release 1.2 |
| Top's hold view against flat timing, boundary paths | within 10 ps | worst hold over 4,240 slice pins 18.6 ps in the top's view, 21.5 ps flat; no pin better in the top's view by more than 0.1 ps; 3,092 pins more than 10 ps worse in the top's view, up to 118.7 ps (safe side, runs/boundary_hold.rst) | own check `boundary_hold` of release 1.2 |
| Port register clock skew | within 47 ps of the mean | slice 27.9 ps; top 37.2 ps; flat over both levels 34 ps at SS and 46 ps at FF (`ring_clk`, 1 ps under the limit) | release 1.2 sign-off; own targets `port_clock_skew` |
| Clock slew | 60 ps | slice 59.88 ps; top 36.4 ps | release 1.2 sign-off |
| Scan shift, mode `shift` | 100 MHz | all 36 chains (72 to 1,621 flops) flush in 1,717 shift cycles on sign-off's final netlists | own scan shift of release 1.2 |
| Static IR drop at 1.25 x peak power, each rail | 3% (1.9% top, 0.5% slice at peak) | slice 0.39% at 44.0 mW, top 0.76% at 384.2 mW (sign-off, at peak); VDD 0.98% at `u_slice_7`, VSS 1.21% at `u_slice_2` at 1.25 x peak (own check) | release 1.2 sign-off; own targets `ir_drop` |
| Same grid in all eight slices, meeting the top's straps at the bump pitch | | all eight slices meet the M7 straps alike (1,050 VDD and 1,008 VSS M6-M7 vias each) | doc/bump_map.rst, made again on release 1.2's top database with no change |
| Slice utilization | 54% | 52.4% | own targets of release 1.2 |
| Channel between slices | at most 10 um | 8.64 um | own targets of release 1.2 |
| SLVT share | at most 28% of cells | 5.2% in the slice, 2.0% in the top, 4.8% over the whole design | own targets of release 1.2 |
| Cells at synthesis | about 193,000 | 190,449 (16,793 top + 8 x 21,707), 1.3% under | own targets of release 1.2 |
| Placed instances, by kind | reported | 225,922 over the top and 8 slices: 190,407 synthesis cells, 7,868 port buffers, 5,138 clock tree, 17,471 repair, 3,302 hold, 78 ties, 1,658 other; slice 24,791, top 27,594 | own targets of release 1.2 |
| Detailed routing, router violations | none | slice 0 after its cleanup stage; top 0 after each ECO round; sign-off's routing, DRC and LVS pass at both levels | release 1.2 sign-off |
| Beam load, 64 TRX of 9-bit weights | 19 cycles | 19 (extension 1 alone); 19.5 cycles a section with its header | bench, `test=workload` |
| Read rate per slice | one PRB per cycle | 1.0 | bench, `test=workload` |
| Read latency | at most 5 cycles | 4 | bench, `test=workload` |
| Pass-through latency | 2 cycles | 2, checked in every cycle of every run | bench |
| Testbench | every run passes | 15 of 15 bench items pass | CI; release 1.2 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | top 100% and 95% in control; slice 93.3% and 80% in control (survivors listed in doc/verification.rst) | CI (top); release 1.2 sign-off |
| Coverage (from RTL freeze) | 90% of lines and branches | top 100% of lines, 99.8% of branches; slice 100% of both | CI (top); release 1.2 sign-off |

Sign-off of release 1.2, in both modes at SS, TT and FF, passes 29 checks of the slice and 31 of the top, and the
rest have nothing to judge (frozen, antenna, rebuilt, levels and faults for the slice; frozen, antenna and faults
for the top). Both `record` checks find every figure within 2% of runs/signoff.csv. The project's own checks
(`make own`, doc/own_checks.rst) stand beside sign-off: the four-state simulation, the scan shift flush of every
chain, flat timing across the levels in sta, the top's hold view of the slice pins against flat timing, and the
targets that sign-off does not measure.

## Exit criteria

| Criterion | State | Run |
|---|---|---|
| Static IR drop at 1.25 x peak within 3% per rail in every slice instance and in the top | met: VDD 0.98% at `u_slice_7`, VSS 1.21% at `u_slice_2` (own check on release 1.2's sign-off); the drop maps, which add the top's and the slice's own drop, read at worst VSS 2.45% in `u_slice_7` | own targets `ir_drop` of release 1.2; release 1.2 sign-off (slice 0.39%, top 0.76% at peak); `make top-ir-maps` on release 1.2's final databases, doc/ir_drop.rst |
| Setup and hold closed in `func` and `shift` at SS and FF with the grid in place, in sign-off and in flat timing | met at both levels in sign-off and in flat timing | release 1.2 sign-off and own flat timing |
| The same grid in all eight instances, meeting the top's straps at the bump pitch | met: all eight slices meet the M7 straps alike (1,050 VDD and 1,008 VSS M6-M7 vias each); sign-off's grid check passes on release 1.2 at both levels | doc/bump_map.rst (queried from release 1.2's top database), doc/power_grid.rst |

## Closed and open

RTL freeze is declared (runs/rtl_freeze.rst): from here on an RTL change needs a reason from a report, a review
finding or a failing test. The one RTL change since, to the parser, has its reason in the four-state run on the
final netlists (runs/fourstate_netlist.rst), and that run passes on release 1.2's final netlists with 3,320
responses (runs/release_1_2.rst).

Closed: the specification (doc/spec.rst), the interface (doc/interface.rst), the design review table
(doc/design_review.rst), the RTL, the reference model and testbench (doc/verification.rst), constraints by mode,
both levels from synthesis through scan, clock trees, routing and fill to GDS, their sign-off, flat timing, the
mutant bars, coverage in CI, the beam-load figure as the specification counts it, the hand-off scripts
(`make handoff`), and the supply documents (doc/bump_map.rst, doc/ir_drop.rst, doc/power_grid.rst).

Open (nothing is in signoff/pending):

- Release 1.3 has not been built by one `make signoff` from a clean checkout; its stages ran through make and its
  four sign-off runs were started by hand (runs/release_1_3.rst, section "Not run").

- Flat port register skew of `ring_clk` at FF, 46 ps against 47 ps, on `u_ring_node.ring_out_data[0]`, which
  hangs alone on a buffer of its own (runs/ring_clk_branch.rst).
- Boundary hold pin by pin: the top's view reads 3,092 of 4,240 slice pins more than 10 ps worse than flat
  timing (up to 118.7 ps), all on the safe side. The worst hold is 18.6 ps in the top's view and 21.5 ps flat.
  About 14 ps of it on the outputs is the top's second derate of the view's arcs (runs/boundary_hold.rst).
- Slice placement-stage slack against sign-off's, endpoint by endpoint: the placement estimate reads the worst
  slack 3.8 ps kinder than extraction (10.4 against 6.6 ps) and the 20 worst endpoints 14.1 ps kinder on average,
  12 of them by more than 15 ps, up to 36.2 ps (runs/slice_rc_calibration.rst, on release 1.2's slice).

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
| GNU patch (Debian package) | the ECO's patches, applied to a copy of the sources |

The ASAP7 platform is taken from the installed OpenROAD-flow-scripts, and no kit file is kept in this repository.

## Running

    make ci        # the test command: what CI runs on every landing
    make bench     # sign-off's testbench check on both levels
    make mutants   # testbench, then sign-off's mutants on the top
    make coverage  # testbench, then sign-off's coverage on the top
    make model     # protocol model check (outside CI)
    make slice-place top-place   # both levels through detailed placement
    make signoff   # release 1.2 and the ECO of release 1.3: both levels to GDS, sign-off of all four configurations with the release bars, the hand-off, the own checks on both
    make handoff   # the hand-off views from the final databases (doc/integration.rst), release 1.3's in build/handoff/release_1_3
    make eco-src eco-slice   # the patched copy, then the ECO on release 1.2's final slice
    make own-eco   # the own checks on the ECO's databases
    make top-picture slice-picture   # layout pictures by unit from the final GDS

`make ci` runs `signoff run --only lock,design,bench,mutants,coverage` on the top, the slice's bench on the release
and on the ECO's patched copy (`signoff/cpd_slice_eco.toml`), places the
slice with its constraint, macro and supply checks, runs `signoff run --early` on the placed slice and on the top's
netlist, and holds the placed slice to its floorplan and scan targets with `scripts/check_floorplan.tcl`, which is
also run once on a deliberately broken copy and must fail.

Both levels end with an ECO stage on the routed database before fill (`flow/slice/eco.tcl`, `flow/top/eco.tcl`).
The top is placed against views of the slice's clock tree database (`build/cpd_slice/views_cts`), so that it can
start while the slice routes. Its clock-tree stage balances its registers on the routed slice's measured insertion
delay, and its ECO, sign-off, flat timing and the hand-off read the views of the routed slice
(`build/cpd_slice/views`). Each view is written in a session of its own, and the fast one carries the early
clock-to-output arcs.
