Release 1.2: both levels built by make signoff, with ring_clk's register branch at its root
==========================================================================================

Two builds ran side by side at 8 threads. Build A is ``make signoff`` from a clean clone of commit
bd61231 (the flow of release 1.1) with ``build`` a link to an empty folder, so every stage from synthesis
to the own checks ran in one invocation. Build B is release 1.2: ``make signoff`` from a clean clone of
commit b6514c3, which adds the change of run record "Top: ring_clk's register branch ends at its root"
to the top's clock-tree stage. The layout picture of B's final top, written by
``flow/common/layout_image.py`` from ``final.odb``, is ``runs/ring_clk_build.png``.

How they ran
------------

1. Build A from 22:35 (UTC): synthesis of both levels, the slice to GDS, the top from its floorplan to
   GDS, sign-off of both levels with the release bars, ``make handoff`` and ``make own``. It ended at
   02:50 with status 2, from the one own check that misses (below). From 00:19 on its processes ran at a
   nice level of 8, so that build B came first.
2. Build B from 00:19, in a folder that held copies of build A's slice (every stage to its final views)
   and of the top's stages from synthesis to scan stitching, whose inputs are the same at both commits.
   Make redid the top from its clock-tree stage on, then the sign-off of both levels, the hand-off views
   and the own checks, and ended at 02:40 with status 0.
3. ``make own-fourstate-netlist`` in build B on sign-off's final netlists of both levels.

Build A gave release 1.1's figures to the last digit: the same sign-off figures of both levels, the same
top routed database size after detailed routing, and the same own figures, ``ring_clk`` between the
levels missing at FF by 1.8 ps. The flow at bd61231 thus rebuilds release 1.1 from the committed files
alone. Build B's top after detailed routing and its final database have the same size to the byte as
those of the trial in run record "Top: ring_clk's register branch ends at its root", and its figures
are the trial's.

Sign-off
--------

::

    build A  SIGNOFF PASS cpd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    build A  SIGNOFF PASS cpd_top: 31 passed; not applicable: frozen, antenna, faults
    build B  SIGNOFF PASS cpd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    build B  SIGNOFF PASS cpd_top: 31 passed; not applicable: frozen, antenna, faults

Build B's ``record`` check passed against the figures of runs/signoff.csv, which were written from
release 1.1, and the file was not written again.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, top)
     - Build A (release 1.1)
     - Build B (release 1.2)
   * - Setup, ``func`` at SS
     - +23.9 ps
     - +24.4 ps
   * - Hold, ``func`` and ``shift`` at FF
     - +4.9 ps
     - +5.2 ps
   * - Setup, ``shift`` at SS
     - +338.7 ps
     - +259.8 ps
   * - Clock latency (``clk`` at SS), port skew, clock slew
     - 627.2, 35.8, 32.8 ps
     - 644.4, 37.2, 36.4 ps
   * - Wire length, sum of maximum delays
     - 650,334 um, 4.0403 ns
     - 650,601 um, 4.0643 ns
   * - Power, IR drop at peak
     - 384.3 mW, 0.77%
     - 384.2 mW, 0.76%

The slice's figures are the same in both builds and in releases 1.0 and 1.1: setup +6.6 ps at SS,
hold +1.5 ps at FF, ``shift`` setup +187.4 ps, port skew 27.9 ps, clock slew 59.88 ps, IR drop 0.39%,
44.0 mW.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Build A
     - Build B
   * - Four-state run on the RTL
     - pass
     - pass
   * - Four-state run on the final netlists
     - not run
     - pass, 3,320 responses
   * - Scan shift, 36 chains
     - pass, 1,717 cycles
     - pass, 1,717 cycles
   * - Flat timing, ``func`` setup at SS and hold at FF
     - +6.6 and +1.5 ps
     - +6.6 and +1.5 ps
   * - Flat timing, ``shift`` setup at SS and hold at FF
     - +171.7 and +2.3 ps
     - +90.2 and +3.5 ps
   * - Boundary hold, worst in the top's view and flat
     - 23.6 and 24.0 ps, 3,084 pins more than 10 ps worse in the top's view
     - 18.6 and 21.5 ps, 3,092 pins more than 10 ps worse in the top's view
   * - ``clk`` between the levels, SS and FF
     - 11.1 and 10.6 ps
     - 10.5 and 10.7 ps
   * - ``ring_clk`` between the levels, SS and FF (limit 15 ps)
     - 14.7 and 16.8 ps (miss)
     - 5.9 and 6.8 ps
   * - Port register skew, flat, worst (limit 47 ps)
     - 42 ps, ``ring_clk`` at SS
     - 46 ps, ``ring_clk`` at FF
   * - IR drop at 1.25 x peak, worst of each rail
     - VDD 0.98% ``u_slice_7``, VSS 1.21% ``u_slice_2``
     - VDD 0.98% ``u_slice_7``, VSS 1.21% ``u_slice_2``
   * - Utilization, channel, SLVT share, cells at synthesis
     - 52.4%, 8.64 um, 4.8%, 190,449
     - 52.4%, 8.64 um, 4.8%, 190,449
   * - Placed instances, top and 8 slices
     - 225,963
     - 225,922

Build B's placed instances by kind (own targets)::

    kind                 cpd_slice     cpd_top  top + 8 slices
    synthesis cells         21,702      16,791         190,407
    port buffers               531       3,620           7,868
    clock tree                 573         554           5,138
    repair buffers           1,507       5,415          17,471
    hold buffers               297         926           3,302
    ties                         6          30              78
    other                      175         258           1,658
    placed, all kinds       24,791      27,594         225,922

What stays weak
---------------

- The flat port register skew of ``ring_clk`` at FF is 46 ps against a limit of 47 ps, on
  ``u_ring_node.ring_out_data[0]``, which hangs alone on a buffer of its own (run record "Top:
  ring_clk's register branch ends at its root").
- Build B is not one invocation from an empty folder. Its slice and the top's stages before the clock
  tree were copied from build A, whose inputs to those stages are the same. Build A is one invocation
  from an empty folder, at the flow of release 1.1.
  Closed afterwards by run record "Release 1.2 from an empty folder: one make signoff at 8277fba", which
  gave the same figures in one invocation from an empty folder.
- Boundary hold pin by pin: the top's view reads 3,092 of 4,240 slice pins more than 10 ps worse than
  flat timing, up to 118.7 ps, all on the safe side; the worst figures are 18.6 and 21.5 ps.
