# C-plane section decoder

The C-plane section decoder and beam-weight loader of a 64T64R massive-MIMO radio unit, in ASAP7 at 1.0625 GHz.
It parses O-RAN control messages over eCPRI from the fronthaul, admits each section against the air time, and
builds per-symbol schedules and ping-pong beam-weight tables in eight hardened slices, from which the beamformer
reads one PRB's entry and weights per slice in every cycle. The top level is `cpd_top`, with eight copies of the
partition `cpd_slice` and 48 SRAMs.

![cpd_top, release 1.3, from its final GDS: the eight slices along the south edge and the top strip to the north, cells coloured by unit, SRAMs outlined (runs/release_1_3.rst)](runs/release_1_3_top.png)

The last release signed off is 1.3 (run record runs/release_1_3.rst): release 1.2 with the slice register
`ENTRIES_PEAK` added as an ECO on release 1.2's routed slice. Its ECO (eco/entries_peak, flow/eco,
scripts/eco_src.py, scripts/eco_patch.py, `signoff/cpd_slice_eco.toml`, `signoff/cpd_top_eco.toml`) stays in the
tree outside the build and CI, and runs at commit 6ddf889. runs/releases.rst lists every release with its commit,
build and verdict.

The sources at this commit are release 1.4, which is not yet signed off. `make signoff` builds it from the RTL as a
new layout run of both levels (runs/release_1_4.rst).

## Release 1.4

Release 1.4 holds `ENTRIES_PEAK` in the sources and mends three faults at the ports. Each fault has a case in the
bench run `test=extensions` that fails on release 1.3's RTL and passes on release 1.4's (runs/release_1_4.rst):

| Fault in release 1.3 | Mend | Interface text |
|---|---|---|
| A weight load whose message ends in the beat of its extension-1 header left the weight path armed, so a later rejected reload wrote its beam | `load_on` is not set when the parser's abort arrives in the cycle of the forwarding decision | none (the admission rule already says so) |
| Extension 6: rbgSize codes 5 to 7 gave 8, 16 and malformed | codes 1 to 7 give 1, 2, 3, 4, 6, 8 and 16 PRBs | the extension 6 table, `dist_desc_rbg_size` |
| Extension 6: the symbols were symbolMask ANDed with the numSymbol range | the symbolMask bits from startSymbolId on, numSymbol unused; rule 1, rule 2's first symbol and the freeing symbol follow that set | "Decoded section", rule 1, `dist_desc_symbol*` |
| Extension 6: rbgMask groups were counted from startPrbc | groups on the grid from PRB 0; the slice keeps startPrbc mod rbgSize in each entry | "Decoded section", `dist_desc_rbg_mask` |
| Extensions 11, 19 and 20 read a one-byte extLen and were malformed | their two-byte extLen is read and the walk counter is 16 bits | the extension chain sentence |

The supply changes with it. Both rails are fed from one bump lattice on a 50 um pitch (84 bumps, the rails
alternating by column, a VDD and a VSS bump 50 um apart), where releases 1.0 to 1.3 were analysed on a separate
50 um array for each rail with VSS 25 um off VDD in x and y (162 bumps, the two rails 35.36 um apart), which the
requirements do not allow. The M8 and M9 straps follow the new lattice (doc/bump_map.rst, doc/power_grid.rst). The
slice's sign-off takes its power over the weight burst of `test=workload`, as the top's does, so every IR figure
of release 1.4 is at peak power, where release 1.3's slice figures were over the whole run.

The layout run of release 1.4 did not finish in the session that started it (runs/release_1_4.rst). The slice
reached sign-off and failed on setup and clock slew; the top has no sign-off figures. An estimate on the grid database, with release 1.2's power over the whole run,
gives a worst static drop at 1.25 x peak of 2.65% on VDD (`u_slice_7`) and 2.78% on VSS (`u_slice_0`) on the new
lattice, against 3% per rail (doc/power_grid.rst). The power over the burst is higher, so this is not a result.

## Targets and results

The results are those of release 1.2, whose layout release 1.3 keeps but for the ECO (runs/release_1_3.rst gives
the few figures that moved): sign-off of both levels with the release bars by `make signoff`, and the hand-off views
and the own checks on the same databases. Every IR figure below was taken on the earlier bump arrays, a separate
50 um array for each rail with the rails 35.36 um apart, and with the slice's power over the whole bench run.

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
| Static IR drop at 1.25 x peak power, each rail | 3% (1.9% top, 0.5% slice at peak) | slice 0.39% at 44.0 mW (over the whole run), top 0.76% at 384.2 mW (its own cells over the burst, each slice at 44.0 mW), both on the earlier arrays; VDD 0.98% at `u_slice_7`, VSS 1.21% at `u_slice_2` at 1.25 x that power (own check) | release 1.2 sign-off; own targets `ir_drop` |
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
| Testbench | every run passes | 16 of 16 bench items pass, with `test=extensions` | CI of release 1.4's sources |
| Mutants | 26 of 30, 14 of 20 in control | top 100% and 95% in control (CI of release 1.4's sources); slice 93.3% and 80% in control (release 1.2 sign-off); survivors listed in doc/verification.rst | CI (top); release 1.2 sign-off |
| Coverage (from RTL freeze) | 90% of lines and branches | top 100% of lines, 99.8% of branches (CI of release 1.4's sources); slice 100% of both (release 1.2 sign-off) | CI (top); release 1.2 sign-off |

Sign-off of release 1.2, in both modes at SS, TT and FF, passes 29 checks of the slice and 31 of the top, and the
rest have nothing to judge (frozen, antenna, rebuilt, levels and faults for the slice; frozen, antenna and faults
for the top). Both `record` checks find every figure within 2% of runs/signoff.csv. The project's own checks
(`make own`, doc/own_checks.rst) stand beside sign-off: the four-state simulation, the scan shift flush of every
chain, flat timing across the levels in sta, the top's hold view of the slice pins against flat timing, and the
targets that sign-off does not measure.

## Exit criteria

| Criterion | State | Run |
|---|---|---|
| Static IR drop at 1.25 x peak within 3% per rail in every slice instance and in the top, fed from bumps on a 50 um pitch | not shown. Release 1.2's figures (VDD 0.98% at `u_slice_7`, VSS 1.21% at `u_slice_2` by the own check; the drop maps at worst VSS 2.45% in `u_slice_7`) were taken on a separate 50 um array for each rail, 162 bumps with the rails 35.36 um apart, and with the slice's power over the whole run. On release 1.4's lattice of both rails on 50 um the grid-stage estimate gives 2.65% VDD and 2.78% VSS at release 1.2's whole-run power; the sign-off figures at peak power wait for release 1.4's layout run | own targets `ir_drop` and `make top-ir-maps` of release 1.2; doc/power_grid.rst for the estimate |
| Setup and hold closed in `func` and `shift` at SS and FF with the grid in place, in sign-off and in flat timing | met at both levels in sign-off and in flat timing | release 1.2 sign-off and own flat timing |
| The same grid in all eight instances, meeting the top's straps at the bump pitch | met on release 1.4's grid database: all eight slices meet the M7 straps alike (2,058 M6-M7 vias each), every bump on an M9 strap of its own rail; sign-off's grid check waits for the final layout | the grid stage of release 1.4's layout run (runs/release_1_4.rst), doc/bump_map.rst |

## Closed and open

RTL freeze is declared (runs/rtl_freeze.rst): from here on an RTL change needs a reason from a report, a review
finding or a failing test. The parser change of release 1.2 has its reason in the four-state run on the final
netlists (runs/fourstate_netlist.rst), and the changes of release 1.4 in the failing bench cases of
`test=extensions` (runs/release_1_4.rst).

Closed: the specification (doc/spec.rst), the interface (doc/interface.rst), the design review table
(doc/design_review.rst), the RTL, the reference model and testbench (doc/verification.rst), constraints by mode,
both levels from synthesis through scan, clock trees, routing and fill to GDS, their sign-off, flat timing, the
mutant bars, coverage in CI, the beam-load figure as the specification counts it, the hand-off scripts
(`make handoff`), and the supply documents (doc/bump_map.rst, doc/ir_drop.rst, doc/power_grid.rst).

Open (nothing is in signoff/pending):

- Release 1.4 is not signed off. Its layout run from a clean checkout with an empty build folder did not finish
  in the session (runs/release_1_4.rst), so none of its sign-off, hand-off or own-check figures exist, and the
  IR drop on the 50 um lattice at peak power is not known.
- Release 1.3 was never built by one `make signoff` from a clean checkout; release 1.4 takes its place.
- Release 1.4's slice fails sign-off (SIGNOFF FAIL, 26 passed): setup -19.3 ps at SS on 2 endpoints of the
  descriptor buffer's candidate search, and clock slew 64.4 ps at TT on 20 pins of a descriptor entry's gated
  clock, which now drives 92 flops (limit 60 ps). Its routing, DRC, LVS and IR checks pass (IR 0.38% VDD and
  0.40% VSS at 45.1 mW over the burst). The cleanup stage also leaves one router short at `u_wt_0`'s pin face.
  runs/release_1_4.rst gives the analysis and the changes proposed for the next run, none of which has run.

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

The ASAP7 platform is taken from the installed OpenROAD-flow-scripts, and no kit file is kept in this repository.

## Running

    make ci        # the test command: what CI runs on every landing
    make bench     # sign-off's testbench check on both levels
    make mutants   # testbench, then sign-off's mutants on the top
    make coverage  # testbench, then sign-off's coverage on the top
    make model     # protocol model check (outside CI)
    make slice-place top-place   # both levels through detailed placement
    make signoff   # both levels to GDS, sign-off of both with the release bars, the hand-off, the own checks
    make signoff SIGNOFF_FLAGS=--record   # the same, renewing runs/signoff.csv instead of the release bars
    make handoff   # the hand-off views from the final databases (doc/integration.rst)
    make own       # the own checks on sign-off's results (doc/own_checks.rst)
    make top-picture slice-picture   # layout pictures by unit from the final GDS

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
