# C-plane section decoder

The C-plane section decoder and beam-weight loader of a 64T64R massive-MIMO radio unit, in ASAP7 at 1.0625 GHz.
It parses O-RAN control messages over eCPRI from the fronthaul, admits each section against the air time, and
builds per-symbol schedules and ping-pong beam-weight tables in eight hardened slices, from which the beamformer
reads one PRB's entry and weights per slice in every cycle. The top level is `cpd_top`, with eight copies of the
partition `cpd_slice` and 48 SRAMs.

![cpd_top, release 1.4, from its final GDS: the eight slices along the south edge and the top strip to the north, cells coloured by unit, SRAMs outlined (runs/release_1_4.rst)](runs/release_1_4_top.png)

Release 1.4 is signed off at both levels with the release bars. Its RTL, bench, constraints and flow are commit
85f65b5, and later commits change documents, run records and two own checks (the scan shift time-out and a name
in the placed count by kind). `make signoff SIGNOFF_FLAGS=--record` at 85f65b5 built the top from synthesis and
signed off both levels. Sign-off with the release bars then gave SIGNOFF PASS for `cpd_slice` (29 passed) and
`cpd_top` (31 passed) on the same layout, with the same figures to the last digit, and every own check passed on
its results (run record runs/release_1_4.rst, third and fourth runs). These runs reused the build folder of release
1.4's earlier runs, so the slice's layout was not built again, and the last one ran in three invocations. One
`make signoff` from an empty folder has not ended yet (below).
Release 1.3 (`ENTRIES_PEAK` as an ECO on release 1.2's routed slice) keeps its ECO in the tree outside the build
and CI (eco/entries_peak, flow/eco, scripts/eco_src.py, scripts/eco_patch.py, `signoff/cpd_slice_eco.toml`,
`signoff/cpd_top_eco.toml`), and it runs at commit 6ddf889. runs/releases.rst lists every release with its
commit, build and verdict.

## Release 1.4

Release 1.4 holds `ENTRIES_PEAK` in the sources and mends faults at the ports. Each fault has a case in the
bench run `test=extensions` that fails on the RTL before the mend and passes on release 1.4's
(runs/release_1_4.rst):

| Fault before release 1.4 | Mend | Interface text |
|---|---|---|
| A weight load whose message ends in the beat of its extension-1 header left the weight path armed, so a later rejected reload wrote its beam | `load_on` is not set when the parser's abort arrives in the cycle of the forwarding decision | none (the admission rule already says so) |
| Extension 6: rbgSize codes 5 to 7 gave 8, 16 and malformed | codes 1 to 7 give 1, 2, 3, 4, 6, 8 and 16 PRBs | the extension 6 table, `dist_desc_rbg_size` |
| Extension 6: the symbols were symbolMask ANDed with the numSymbol range, and then the bits from startSymbolId on | every symbolMask bit, whatever startSymbolId and numSymbol are; rule 1, rule 2's first symbol and the freeing symbol follow that set | "Decoded section", rule 1, `dist_desc_symbol*` |
| Extension 6: rbgMask groups were counted from startPrbc | groups on the grid from PRB 0; the slice keeps startPrbc mod rbgSize in each entry | "Decoded section", `dist_desc_rbg_mask` |
| Extensions 11, 19 and 20 read a one-byte extLen and were malformed | their two-byte extLen is read and the walk counter is 16 bits | the extension chain sentence |

The supply changes with it. Both rails are fed from one bump lattice on a 50 um pitch (84 bumps, the rails
alternating by column, a VDD and a VSS bump 50 um apart). The M8 and M9 straps follow the lattice
(doc/bump_map.rst, doc/power_grid.rst). The slice's sign-off takes its power over the weight burst of
`test=workload`, as the top's does, so every IR figure of release 1.4 is at peak power.

## Targets and results

The results are those of release 1.4's sign-off of both levels with the release bars and of the own checks on its
results (runs/release_1_4.rst, fourth run). Every IR figure is on the 50 um lattice of both rails, at the power over
the weight burst of `test=workload`.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, mode `func`, SS 0.63 V 100 C, 5% OCV, 28 ps | 941 ps | slice +12.5 ps; top +20.2 ps; `shift` +232.3 ps (slice) and +386.0 ps (top) | release 1.4 sign-off |
| Hold, both modes, SS and FF | no violation | slice +2.8 ps at FF; top +5.2 ps at FF | release 1.4 sign-off |
| Flat timing across the levels (own check) | no violation | pass: `func` setup +12.5 ps at SS and hold +5.1 ps at FF; `shift` setup +199.7 ps at SS and hold +5.2 ps at FF | own flat timing of release 1.4 |
| Top registers against every slice instance's registers (own check) | within 15 ps at SS and FF | `clk` 10.0 ps at SS and 10.9 ps at FF; `ring_clk` 12.3 and 14.6 ps | own targets `level_clock_balance` of release 1.4 |
| Top's hold view against flat timing, boundary paths | within 10 ps | pass: no slice pin reads hold more than 0.2 ps better in the top's view than flat; worst hold 11.2 ps in the top's view and 20.6 ps flat | own check `boundary_hold` of release 1.4 |
| Port register clock skew | within 47 ps of the mean | slice 27.3 ps; top 21.2 ps; flat 33 ps at SS and 24 ps at FF | release 1.4 sign-off; own targets `port_clock_skew` |
| Clock slew | 60 ps | slice 49.1 ps; top 35.3 ps | release 1.4 sign-off |
| Scan shift, mode `shift` | 100 MHz | pass: all 36 chains of 72 to 1,636 flops flushed on the final netlists in 1,732 shift cycles | own scan shift of release 1.4 |
| Static IR drop at 1.25 x peak power, each rail | 3% (1.9% top, 0.5% slice at peak) | slice 0.38% VDD and 0.40% VSS at 45.09 mW; top 0.81% VDD and 1.03% VSS at 393.51 mW (limit 1.9%); own `ir_drop` 1.23% VDD and 1.68% VSS; `make top-ir-maps` with the slices solved as wires reads at most 2.90% (VSS, u_slice_0) and 2.55% (VDD, u_slice_7) at 1.25 x peak, and the top's share at the slice pins of u_slice_0 is 1.92% on VSS at peak, over our own 1.9% split (doc/ir_drop.rst) | release 1.4 sign-off; own targets `ir_drop`; `make top-ir-maps` |
| Same grid in all eight slices, meeting the top's straps at the bump pitch | | all eight slices meet the M7 straps alike (2,058 M6-M7 vias each), every bump on an M9 strap of its own rail; sign-off's grid check passes at both levels | release 1.4's grid stage; release 1.4 sign-off |
| Slice utilization | 54% | 52.9% | release 1.4 sign-off; own targets |
| Channel between slices | at most 10 um | 8.64 um | own targets of release 1.4 |
| SLVT share | at most 28% of cells | 5.2% slice, 2.2% top, 4.8% in all | own targets of release 1.4 |
| Cells at synthesis | about 193,000 | 195,515 (17,299 in the top and 8 x 22,277), 1.3% over | own targets of release 1.4 |
| Placed instances, by kind | reported | 232,508 with the eight slices (slice 25,511, top 28,420), besides taps and fill; by kind in doc/spec.rst | own targets of release 1.4 |
| Detailed routing, router violations | none | 0 at both levels after their last stage on the routed database; sign-off's routing, DRC and LVS pass at both levels | release 1.4 sign-off |
| Beam load, 64 TRX of 9-bit weights | 19 cycles | 19 (extension 1 alone); 19.5 cycles a section with its header | bench, `test=workload` |
| Read rate per slice | one PRB per cycle | 1.0 | bench, `test=workload` |
| Read latency | at most 5 cycles | 4 | bench, `test=workload` |
| Pass-through latency | 2 cycles | 2, checked in every cycle of every run | bench |
| Testbench | every run passes | 16 of 16 bench items pass at both levels | release 1.4 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | slice 28 of 30 (93.3%) and 16 of 20 in control (80%); top 30 of 30 and 19 of 20 in control (95%); survivors listed in doc/verification.rst | release 1.4 sign-off |
| Coverage (from RTL freeze) | 90% of lines and branches | slice 100% of both; top 100% of lines and 99.8% of branches (557 of 558) | release 1.4 sign-off |

Sign-off of release 1.4 with the release bars, in both modes at SS, TT and FF, passes 29 checks on the slice and
31 on the top, and the rest have nothing to judge (frozen, antenna and faults at both levels, and rebuilt and
levels on the slice). Its `record` check finds every figure equal to the rows of runs/signoff.csv. The
project's own checks (`make own`, doc/own_checks.rst) stand beside sign-off: the four-state simulation, the scan
shift flush of every chain, flat timing across the levels in sta, the top's hold view of the slice pins against
flat timing, and the targets that sign-off does not measure.

## Exit criteria

| Criterion | State | Run |
|---|---|---|
| Static IR drop at 1.25 x peak within 3% per rail in every slice instance and in the top, fed from bumps on a 50 um pitch | met by the top's own solve with the slices as wires: at 1.25 x peak the worst slice instance reads 2.90% on VSS (u_slice_0) and 2.55% on VDD (u_slice_7), the top's cells 1.41% and 1.39%, all within 3%; the own check `ir_drop` passes (1.23% and 1.68%) | release 1.4 sign-off; `make top-ir-maps`; own targets `ir_drop` of release 1.4 |
| Setup and hold closed in `func` and `shift` at SS and FF with the grid in place, in sign-off and in flat timing | met in sign-off of both levels (slice +12.5 ps setup, +2.8 ps hold; top +20.2 ps and +5.2 ps) and in flat timing (`func` +12.5 ps setup at SS, +5.1 ps hold at FF; `shift` +199.7 ps and +5.2 ps) | release 1.4 sign-off and own flat timing |
| The same grid in all eight instances, meeting the top's straps at the bump pitch | met: all eight slices meet the M7 straps alike (2,058 M6-M7 vias each), every bump on an M9 strap of its own rail, and sign-off's grid check passes at both levels | release 1.4's grid stage (runs/release_1_4.rst), doc/bump_map.rst; release 1.4 sign-off |

## Closed and open

RTL freeze is declared (runs/rtl_freeze.rst): from here on an RTL change needs a reason from a report, a review
finding or a failing test. The parser change of release 1.2 has its reason in the four-state run on the final
netlists (runs/fourstate_netlist.rst), and the changes of release 1.4 in the failing bench cases of
`test=extensions` (runs/release_1_4.rst).

Closed: the specification (doc/spec.rst), the interface (doc/interface.rst), the design review table
(doc/design_review.rst), the RTL, the reference model and testbench (doc/verification.rst), constraints by mode,
both levels from synthesis through scan, clock trees, routing and fill to GDS, their sign-off with the release
bars, flat timing and every own check, the mutant bars, coverage in CI, the beam-load figure as the specification
counts it, the hand-off scripts (`make handoff`) with release 1.4's figures in doc/integration.rst, and the supply
documents (doc/bump_map.rst, doc/ir_drop.rst, doc/power_grid.rst) with release 1.4's figures. signoff/pending is
empty.

Open:

- One `make signoff` from an empty build folder through both levels, in one invocation, has not ended for
  release 1.4. A build of 2cabbb9 from an empty folder reached the slice's cleanup stage in about five hours,
  at a nice level beside the sign-offs, and was stopped there to land (runs/release_1_4.rst, fourth run).
  Release 1.4's runs took about ten hours in all, past a session's length: the slice's ECO reroute (93 minutes)
  and cleanup stage (92 minutes) are most of it.
- At peak, the top's drop at the slice pins of u_slice_0 on VSS is 1.92% in our own solve, over the 1.9% that our
  split gives the top, while the sum with the slice's drop stays within the 3% limit at 1.25 x peak (2.90%). The
  margin to the limit is 0.10 points (doc/power_grid.rst, "Margin").
- The slice's ECO stage still ends with two 8-pass cleanup rounds that raise the router's markers (43 to 391 in
  release 1.4's first run), which the cleanup stage then takes down to 2 in four rounds, three of which change
  nothing. Changing either stage reruns the slice's ECO, so neither was changed for release 1.4.
- The two slice stages added for release 1.4 repeat about 12 lines of session set-up of the ECO stage
  (`flow/slice/setup_repair.tcl` and `flow/slice/eco.tcl`). Moving them into a shared file would change a
  prerequisite of the slice's ECO and cleanup stages and run them again.
- The top's ECO gives a buffer to every load over the slew limit on the extracted wires. Where several loads of
  one net are over, each gets its own, some within a few um of the driver (round 1 of release 1.4's top, on
  scan inputs of the distributor's registers), where a stronger driver would do.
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
The slice then has three more stages on its routed database: a routing cleanup around the router's last markers
(`flow/slice/cleanup.tcl`), the clock slew at TT (`flow/slice/clock_slew.tcl`: SLVT on the drivers, then pins moved
to a nearer leaf or given a buffer, with an incremental reroute) and setup at SS (`flow/slice/setup_repair.tcl`:
SLVT on the failing paths, then a buffer and an incremental reroute). Each of the last two extracts its result
and fails on a miss.
The top is placed against views of the slice's clock tree database (`build/cpd_slice/views_cts`), so that it can
start while the slice routes. Its clock-tree stage balances its registers on the routed slice's measured insertion
delay, and its ECO, sign-off, flat timing and the hand-off read the views of the routed slice
(`build/cpd_slice/views`). Each view is written in a session of its own, and the fast one carries the early
clock-to-output arcs.
