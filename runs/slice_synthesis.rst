First synthesis of the slice and the top
========================================

The first synthesis of the full RTL set the slice's outline height and gave the cell
counts that ``DESC_DEPTH`` is chosen from. Both levels ran through ORFS with the flow's
settings (``CORNER=WC``, an empty ``ADDER_MAP_FILE``, ``SYNTH_ARGS=-noabc``,
``DFFHQx4`` barred), at ``DESC_DEPTH = 24``. The top was synthesized with ``cpd_slice``
as an empty box.

Cell counts
-----------

``make synth`` reports ``synth_stat.txt`` at each level. Macros are left out of the counts.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Estimate
     - Cell area (um2)
     - Flops
   * - ``cpd_slice``, ``DESC_DEPTH = 24``
     - 25,395
     - 22,000
     - 3,414.6
     - 4,553
   * - ``cpd_top`` (own cells)
     - 13,925
     - 17,000
     - 1,910.9
     - 3,533

The slice is 15% over its estimate. The descriptor buffer moves the count most, so we
synthesized the slice again with ``cpd_params.vh`` replaced by a copy under ``build/``
holding other depths:

.. list-table::
   :header-rows: 1

   * - ``DESC_DEPTH``
     - Cells
     - Cell area (um2)
     - Flops
   * - 16
     - 20,469
     - 2,697.3
     - 3,549
   * - 18
     - 21,479
     - 2,856.5
     - 3,794
   * - 19
     - 21,861
     - 2,922.0
     - 3,918
   * - 24
     - 25,395
     - 3,414.6
     - 4,553
   * - 32
     - 29,946
     - 4,083.0
     - 5,621

An entry costs about 600 cells. ``DESC_DEPTH = 19`` comes nearest 22,000 (139 under).

The top's count above is from a netlist in which synthesis had merged the distributor's
eight drop stages into one, because their registers hold equal values. The top's
floorplan refuses such a netlist. The synthesis now marks the drop registers ``keep`` in
a canonicalize hook (``flow/synth/cpd_top_canonicalize.tcl``), which gives 8 stages of 203
registers each and 16,859 cells for the top (with SLVT barred in synthesis, see
``slice_vt_density.rst``).

Outline height
--------------

The height follows the plan's rule: cell area grown 13% by scan and 16% to routing, hold
buffers, and 5,921 um2 of SRAM, at 54% of the core. For the hold buffers we allow five
``BUFx2`` (0.0729 um2) at each of the 824 SRAM inputs, 300 um2. At ``DESC_DEPTH = 24``, with
the netlist of the current settings (3,411.5 um2):

.. code-block:: text

   3,411.5 x 1.13 x 1.16 + 300 + 5,921.2 = 10,693 um2
   10,693 / 0.54 / 76.032 = 260.4 um

The outline height is a multiple of 8.64 um, and the core is one row (0.27 um) shorter at
each end. 259.2 um puts the projected utilization at 54.4% and 267.84 um at 52.6%, so the
slice is 259.2 um tall (30 x 8.64 um). If ``DESC_DEPTH`` becomes 19, the same rule gives
241.92 um (54.8%), and the height in ``flow/slice/geometry.tcl`` changes with it.

Notes
-----

The synthesis log warns of "drivers conflicting with a constant driver" on a few
``$procdff`` cells. These are the integer loop counters of clocked ``for`` loops, whose
last value (``DEPTH``) is constant. Yosys removes them, and no cell is lost.

Not checked here: equivalence of the netlists, which sign-off runs.
