# C-plane section decoder

The C-plane section decoder and beam-weight loader of a 64T64R massive-MIMO radio unit, in ASAP7 at 1.0625 GHz.
It parses O-RAN control messages over eCPRI from the fronthaul, admits each section against the air time, and
builds per-symbol schedules and ping-pong beam-weight tables in eight hardened slices, from which the beamformer
reads one PRB's entry and weights per slice in every cycle. The top level is `cpd_top`, with eight copies of the
partition `cpd_slice` and 48 SRAMs.

![cpd_top routed, after its ECO stage: the eight slices along the south edge, the top strip to the north](runs/top_clock_tree.png)

The slice `cpd_slice` is **signed off**: `signoff run signoff/cpd_slice.toml`, every check, gives
`SIGNOFF PASS cpd_slice` on the slice of this pass (runs/slice_eco_margins.rst). The top `cpd_top` is **not signed
off**, and release 1.0 has not been cut. This pass gave the top its own clock trees for the slices, balanced by
measurement (runs/top_clock_tree.rst), and routed it with no router violation; its sign-off and flat timing of this
pass are below, and every miss is listed in signoff/pending with its figure. The RTL is frozen (runs/rtl_freeze.rst).

## Targets and results

"This pass" is the slice after its ECO stage and the top routed and filled on it. Both were built with the flow of
this pass; where a stage ran with an earlier version of its script than the one committed, its run record says how
(runs/slice_eco_margins.rst, runs/top_clock_tree.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, mode `func`, SS 0.63 V 100 C, 5% OCV, 28 ps | 941 ps | slice +6.6 ps; top -31.1 ps on 1 of 11,696 endpoints (`bf_sym_time[13]` to `u_window.strobe_time[13]`, one long span of 455 ps slew); `shift` passes | slice sign-off; top sign-off of this pass |
| Hold, both modes, SS and FF | no violation | slice +1.5 ps at FF; top passes in both modes at every corner, output hold too (-10.5 and -11.8 ps in the previous pass) | slice sign-off; top sign-off of this pass |
| Flat timing across the levels (own check) | no violation | setup -79.6 ps SS on `ring_rst_n` into the reset synchronizers of `u_slice_6` and `u_slice_7` (a net of 1 ns slew at the slice pins); hold -13.5 ps FF from the drop stage into `u_slice_2`'s inputs | own flat timing of this pass |
| Top registers against every slice instance's registers (own check) | within 15 ps at SS and FF | clk 25.7 ps SS, 32.2 ps FF; ring_clk 27.9 ps SS, 33.7 ps FF, from the routed slices' tree (at the clock-tree stage: within 7 ps) | own targets `level_clock_balance`; runs/top_clock_tree.rst |
| Port register clock skew | within 47 ps of the mean | slice 27.5 ps; top passes (110 ps in the previous pass); flat over both levels 46 ps at SS and 47 ps at FF (passes) | slice and top sign-off; own targets `port_clock_skew` |
| Scan shift, mode `shift` | 100 MHz | all 36 chains flush on the netlists of the previous pass; not run on this pass: a `make` of the top's GDS rebuilt the slice's early stages by mistake and overwrote the slice's chain list, and the check is not run against a list traced from the netlist it checks | own scan shift script |
| Static IR drop at 1.25 x peak power, each rail | 3% (1.9% top, 0.5% slice at peak) | slice 0.39% at 44.0 mW; top's own check not finished in this pass (0.95% VDD, 1.09% VSS in the previous pass, grid unchanged) | doc/ir_drop.rst; slice and top sign-off |
| Same grid in all eight slices, meeting the top's straps at the bump pitch | | all eight slices meet the M7 straps alike (1,050 VDD and 1,008 VSS M6-M7 vias each) | doc/bump_map.rst (previous pass; grid unchanged) |
| Slice utilization | 54% | 52.4% | slice sign-off |
| Channel between slices | at most 10 um | 8.64 um | trial netlist |
| SLVT share | at most 28% of cells | 4.7% in the slice at its clock-tree stage (previous pass) | slice clock-tree stage |
| Cells at synthesis | about 193,000 | 190,453 (16,797 top + 8 x 21,707), 1.3% under | own targets script |
| Placed instances, by kind | reported | slice 24,785 placed cells (sign-off); the table by kind of this pass was not written | slice sign-off; doc/spec.rst (previous pass) |
| Detailed routing, router violations | none | slice 0 (sign-off routing and DRC pass); top 0 after its ECO route, and sign-off's routing check and LVS pass (25 markers and 9 shorts in the previous pass) | slice sign-off; top sign-off of this pass |
| Beam load, 64 TRX of 9-bit weights | 19 cycles | 19 (extension 1 alone); 19.5 cycles a section with its header | bench, `test=workload` |
| Read rate per slice | one PRB per cycle | 1.0 | bench, `test=workload` |
| Read latency | at most 5 cycles | 4 | bench, `test=workload` |
| Pass-through latency | 2 cycles | 2, checked in every cycle of every run | bench |
| Testbench | every run passes | 11 of 11 runs pass | CI; slice and top sign-off |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 19 of 20; slice 28 of 30 and 16 of 20 (survivors listed in doc/verification.rst) | CI (top); slice sign-off |
| Coverage (from RTL freeze) | 90% of lines and branches | top 100% of lines, 99.8% of branches; slice 100% of both | CI (top); slice sign-off |

The top's sign-off of this pass ran as two partial runs of the same database: every check but drc and routing
(`build/signoff/cpd_top`), and drc with routing (`build/signoff/cpd_top_phys`). A first run of the first set was killed by the kernel's out-of-memory killer while flat timing ran beside it. Of the checks that finished, the top misses setup (one endpoint), slew (one pin) and clock slew at TT (118.75 ps at `u_passthru.out_data[125]`, 19 pins over 60 ps); power, sdc, constrained, exceptions and port skew pass. When this pass was recorded, ir, levels, goals and drc had not finished; bench and gatesim passed in the killed run, and coverage, mutants and rtl were left out (CI runs coverage and mutants on the top). runs/top_clock_tree.rst lists each check.

## Exit criteria

| Criterion | State | Run |
|---|---|---|
| Static IR drop at 1.25 x peak within 3% per rail in every slice instance and in the top | met for the slices (0.39% in the slice's own run, 2.44% worst with the top's drop on the previous pass); the top's IR check of this pass did not finish | doc/ir_drop.rst; own targets `ir_drop` |
| Setup and hold closed in `func` and `shift` at SS and FF with the grid in place, in sign-off and in flat timing | not met: the slice closes in sign-off; the top and flat timing do not (table above) | slice and top sign-off, own flat timing of this pass |
| The same grid in all eight instances, meeting the top's straps at the bump pitch | met (grid unchanged since the previous pass) | doc/bump_map.rst, doc/power_grid.rst |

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
mode, synthesis, scan chains, clock trees, routing, fill and GDS of both levels, the slice's sign-off, the slice's
mutant bars, coverage in CI, the beam-load figure as the specification counts it, the hand-off scripts
(`make handoff`), and the supply documents (doc/bump_map.rst, doc/ir_drop.rst, doc/power_grid.rst).

Changed in this pass, with its record:

- The slice's ECO stage repairs with 25 ps of setup margin and margins on slew and capacitance, and reroutes every
  net within 1.5 um of the router's last markers. Its sign-off passes every check (runs/slice_eco_margins.rst).
- The top's slices hang on a tree of their own along the strip, and both of the top's trees are balanced by
  measurement against the routed slice's insertion, at the clock-tree stage and again on the extracted wires in
  the ECO stage (runs/top_clock_tree.rst). The top's port registers now pass the flat port skew check.
- The targets script checks the clock balance between the levels (`level_clock_balance`).

Open, with every miss in signoff/pending:

- The slices' clock tree at the top is balanced on placement wires, but the router takes its equal spans on
  different layers, and the slices end 25 to 34 ps apart. That lag is of wire, which delay buffers cannot fill at
  both corners. Next: the same layers for those nets, or shorter spans.
- `ring_rst_n` reaches the slices' pins with 1 ns of slew (the slice views give those pins no slew limit, so the
  repair does not see it), and flat timing misses by 79.6 ps there. One input net of the top (`bf_sym_time[13]` to
  `u_window`) has a long span that the ECO's placement estimate misses (455 ps of slew, -30.7 ps in the flow).
- Hold at FF into `u_slice_2`'s inputs reads 13.5 ps worse flat than the top's own figure, from the same clock lag.
- The hand-off views (`make handoff`) and doc/integration.rst's figures were not rebuilt on this pass's databases.
- Release 1.0 waits for a `make signoff` from a clean checkout that passes.

The project's own checks (`make own`, doc/own_checks.rst) stand beside sign-off: the four-state simulation, the
scan shift flush of every chain, flat timing across the levels in sta, and the targets that sign-off does not
measure.
