Boundary hold: the top's view of the slices against flat timing, pin by pin
===========================================================================

Run on the databases of run E (run record "Top: the slice's views with derated setup and hold ..."):
sign-off's final netlists and extraction of both levels in ``build/signoff/``, the slice's views in
``build/cpd_slice/views``, and flat timing's stitched SPEF at FF. Command:
``make own-boundary-hold`` (``scripts/own/boundary_hold.py``, two OpenSTA sessions side
by side, about 5 minutes, the flat one 4 minutes of it).

What is compared
----------------

At every data pin of every slice instance (4,288 pins: clocks and supplies left out), the worst hold
slack at FF in func of the paths through the pin, once in the top's own view (the top's netlist and
parasitics with the slice's fast view, as sign-off reads the top) and once flat (both netlists, the
stitched parasitics). 48 pins have no constrained hold path in either view (``rst_n``, ``ring_rst_n``,
``scan_en`` and ``slice_id`` under case analysis or path-delay bounds), which leaves 4,240.

Result
------

::

    PASS boundary_hold: 4240 slice pins at FF in func, top's view minus flat from -122.9 to +0.1 ps;
    worst hold 10.9 ps in the top's view, 12.4 ps flat; 3288 pins read more than 10 ps worse in the
    top's view (list in build/own/boundary/differences.tsv)

The release 1.0 run's ``make own`` printed the same line on its own sign-off of the same databases
(run record "Release 1.0").

* No pin reads hold better in the top's view than flat by more than 0.1 ps: the top's sign-off hides
  no hold miss on a boundary path.
* The worst hold over all slice pins is 10.9 ps in the top's view and 12.4 ps flat, both on
  ``u_slice_2``'s ``dist_desc_*`` inputs (``dist_desc_slot[0]`` 10.9 against 14.7 ps,
  ``dist_desc_num_prb[3]`` 12.2 against 12.4 ps).
* Pin by pin the two views do not agree within 10 ps: 3,288 of the 4,240 pins read more than 10 ps
  worse in the top's view. On the 449 pins with less than 40 ps of flat hold slack, 150 differ by
  more than 10 ps, at most by 22.9 ps. The difference grows with the path: inputs -13.8 ps on average,
  outputs -22.5 ps, the ring's pins up to -122.9 ps (``u_slice_0/ring_out_data[4]``: 218.7 ps in the
  top's view, 320.4 ps flat).

Where the difference comes from
-------------------------------

The same top-view session with the top's 5% cell derates taken off the slice instances
(``set_timing_derate -early 1.0`` and ``-late 1.0 -cell_delay`` on ``u_slice_*``, a scratch copy of
the script, not committed) moves the outputs from -22.5 to -8.8 ps on average and leaves the inputs
where they were (-13.8 and -13.5 ps):

* Outputs: the fast view's clock-to-output arcs already carry the slice's early derate
  (``flow/handoff/timing_model.tcl`` keeps it in on purpose, see the comment there), and the top's
  SDC derates them once more. That is 13.7 of the 22.5 ps.
* Inputs and the rest of the outputs: each view value holds the slice's late clock against its early
  data, derated inside the slice, where flat timing removes the pessimism of the clock path that
  launch and capture share (the top's tree and the slice's tree down to the register). A view has no
  way to carry that removal across its pin.

Both err on the safe side. They cost the top hold buffers where its repair works against the
pessimistic value, and they cost nothing in flat timing, which passes.

Open
----

The target "agree within 10 ps on boundary paths" holds for the worst hold figure of the
boundary (10.9 against 12.4 ps) and for every pin in the unsafe direction, not pin by pin in the safe
direction. Taking the second derate off the view's arcs at the top (a derate of 1.0 on the slice
instances in the top's constraints; how flat timing reads such a derate on a hierarchical instance was
not tried) would remove about 14 ps of it on the outputs; it changes the top's constraints and repair
and was not run.
