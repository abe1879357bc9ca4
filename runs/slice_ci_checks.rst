Faults that stop the slice's CI flow
====================================

CI runs the slice through global placement and then holds the result to the floorplan
targets. Each of the faults below was put into a scratch copy of the committed scripts
and constraints (under ``build/``), and the flow was run from the floorplan with the
committed netlist. Every run stopped, at the stage and with the message shown.

.. list-table::
   :header-rows: 1

   * - Fault
     - Stops in
     - Message
   * - Output delay of ``sts_*`` removed (unconstrained endpoint)
     - floorplan
     - ``constraints: check_setup is not clean``
   * - ``set_load`` on ``bf_rsp_wieght*`` (matches nothing)
     - floorplan
     - ``get_ports bf_rsp_wieght* matches nothing``
   * - Macro gap of -3 um (overlapping macros)
     - floorplan
     - ``[ERROR MPL-0041] Couldn't place u_wt_1.u_ram. Found overlap with other macros``
   * - Macros left ``PLACED`` instead of fixed
     - floorplan
     - ``macros: u_sched_0.u_ram is UNPLACED, not fixed; ...``
   * - SRAM grid without its M4 to M5 vias (unconnected SRAM supply)
     - power grid
     - ``[ERROR PDN-0233] Failed to generate full power grid.``
   * - ``global_connect`` left out after the scan swap (new flops without supply)
     - global placement
     - ``supplies: 9100 supply pins off VDD and VSS, such as desc_beam\[0\]$_DFF_P_/VDD``

The last fault passed at first: ``check_power_grid`` looks only at pins that are on a
supply net and at cells on their rows, so a flop whose supply pins have no net at all went
through global placement. ``check_supplies`` (``flow/common/kit.tcl``) now also requires
every supply pin of every instance to be on VDD or VSS, and runs before global placement
and after legalization. Its first run after legalization found the same fault in the
committed flow:

.. code-block:: text

   Error: place_dp.tcl, 18 supplies: 10140 supply pins off VDD and VSS, such as wire5086/VDD

The 5,070 cells that the repair stages had added (4,559 ties, the rest buffers and clones)
carried no supply nets, and ``check_placement`` and the floorplan check had passed that
database. Both repair stages
now run ``global_connect`` after repair. The placed figures did not change.

The floorplan check
-------------------

``scripts/check_floorplan.tcl`` reads a placed database and ``flow/slice/geometry.tcl``.
On the committed run it reports:

.. code-block:: text

   ok   outline 76.032 x 259.2 um on the 1.728 x 8.64 um grid
   ok   macros: weight tables MY at the west edge, schedule slots R0 at the east edge, channel 26.062 um
   ok   keep-out: no row or cell within 2.16 um of a macro
   ok   utilization 51.0% (cells 4112 um2, macros 5921 um2, core 19666 um2), target 54 +- 4%
   ok   pins: 301 south, read port on M5 over 97% of the width; every port on its side and layer
   ok   layers: signals up to M5, supply pins on M6
   ok   scan: 4549 scan flops present, SE from scan_en; chains not stitched yet
   check_floorplan: all targets met

The tolerance of 4 points covers what the placed database lacks against the routed one
(clock tree and hold buffers, about two points) and the ties on unstitched SI pins
(about one point). ``make slice-check-bad`` shows the check failing: it writes a copy of
the placed slice with a weight table turned to R0, ``bf_rsp_valid`` moved to the north
edge, a scan flop put inside a schedule slot's halo and cut off ``scan_en``, and routing
opened up to M6 (``scripts/check_floorplan.bad.tcl``). The target passes only if the check
fails and names each fault:

.. code-block:: text

   FAIL macros: u_wt_1.u_ram is R0, expected MY
   FAIL macros: u_wt_1.u_ram is not flush with the west edge
   FAIL macros: read channel of -7.188 um is under 25.0
   FAIL keep-out: 5448 rows and cells within the halo of u_wt_1.u_ram, such as row ROW_231_3
   FAIL keep-out: 1 rows and cells within the halo of u_sched_2.u_ram, such as desc_beam\[0\]$_DFF_P_
   FAIL pins: bf_rsp_valid is on the top edge on M5, expected bottom on M5
   FAIL layers: the database routes signals up to M6, not M5
   FAIL scan: 1 scan flops whose SE does not come from scan_en

The chain walk of the scan check runs once SI pins are stitched. No stitched database
exists yet, so we tried it on a scratch copy with four chains stitched in name order: it
passed, and with one SI pin cut it failed with ``chain scan_in[2] stops after 100 flops``
and ``chains hold 3512 of 4549 scan flops``. Where a chain passes through a buffer whose
input net also feeds functional buffers, the walk may take the wrong one. That case comes
with the stitching pass.
