Top placement, the broadcast fence and the slice's views
========================================================

Three placements of the top at the slow corner decided where the window checker's
broadcast registers go and how the slice's timing views are written before the slice has
a clock tree. Each ran the top's stages from the floorplan to detailed placement with scan
flops in, 5% OCV and 28 ps of setup uncertainty, against views written from the slice's
placed database (ideal clocks, wires estimated from placement).

Inputs that differ from the committed flow
------------------------------------------

The top's first synthesis merged the eight drop stages of the distributor into one,
because their registers are equal. The floorplan refuses such a netlist:

.. code-block:: text

   Error: floorplan.tcl, 167 u_dist.gen_drop\[7\].desc_symbol\[0\]$_DFF_P_ drives the broadcast of slice 0 and of slice 1: the drop stages were merged

For these runs we synthesized the top with a ``keep`` attribute on the drop registers,
set in a canonicalize hook (``proc``, then ``setattr -set keep 1`` on the flops that drive
``*gen_drop*`` wires). That gives 8 x 203 drop registers, 1,405 more flops than the merged
netlist. The synthesis configuration now has the same hook, but its netlist had not been
rebuilt when these runs were made.

``check_setup`` is not clean at the top: 32 unconstrained endpoints, ``scan_out[4]`` to
``scan_out[35]``. The slice's scan outputs are constants until its chains are stitched, so
its timing model has no arc to them. Global placement stops there, as it should, so these
runs used a copy of that stage without ``check_constraints``.

The broadcast fence
-------------------

In run A only the ingress and the two pass-through stages were fenced. The placer pulled
the parser, the window checker and its output registers to the ingress at the west end
(window registers at a median x of 65 um), so the broadcast ran 570 um to the last drop
stage and the strobe ran from the centre channel back to the west. The worst path was the
strobe input, with 1.8 ps to spare.

In run B a fence of 5.184 um at the die's centre holds the 197 registers that feed the
drop stages. Parser and window checker now lie between the first pass-through stage and
that fence, and the farthest drop stage is half the die away. We keep the fence.

Views before the slice's clock tree
-----------------------------------

Run B's outputs looked far too good. ``bf_rsp_valid[7]`` had 1,050 ps of slack, because the
slice's model made it leave the slice before the clock edge:

.. code-block:: text

    0.0    0.0 ^ u_slice_7/clk (cpd_slice)
 -545.6 -545.6 ^ u_slice_7/bf_rsp_valid (cpd_slice)

``write_timing_model`` gives the clock pins of an unbuilt tree a clock tree path of
837 ps (the bare clock net) that its clock-to-output arcs do not contain, and under an
ideal clock the top subtracts that path from them. The view stage now takes the clock tree
paths out of a model whose slice has no clock tree yet, and keeps the slice's own derates.
Run C also repairs with ``scan_en`` free, as the stage loader now does in every stage, so
the enable gets its buffer tree (4,943 loads in the top, which had been left on one buffer).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A
     - Run B
     - Run C
   * - Broadcast fence
     - no
     - yes
     - yes
   * - Slice views
     - clock tree path in
     - clock tree path in
     - taken out
   * - WNS after detailed placement, function mode (ps)
     - 1.8
     - 45.2
     - 45.2
   * - WNS with ``scan_en`` free, as the flow repairs (ps)
     - not run
     - not run
     - 2.0
   * - TNS (ps)
     - 0
     - 0
     - 0
   * - Worst ``bf_rsp_*`` output (ps)
     - wrong view
     - wrong view
     - 204.6
   * - Placed instances of the top
     - 29,965
     - 30,209
     - 30,406
   * - Placed instances of the whole design
     - 276,813
     - 277,057
     - 278,406
   * - Standard cell area of the top (um2)
     - 4,570
     - 4,585
     - 4,652
   * - SLVT cells of the top
     - 1,276 (4.3%)
     - 1,165 (3.9%)
     - 1,224 (4.0%)

The worst paths of run C, in function mode unless noted:

.. code-block:: text

   bf_sym_time[5] -> u_window.strobe_time[5]/D   45.2   input 470.0, buffer 48.6, three BUFx16f up the centre channel 262.4
   pt_out_data[107] (out)                        108.8
   pt_in_valid (in)                              122.8
   fh_tvalid (in)                                142.2
   u_slice_4/bf_req_valid                        167.6
   bf_rsp_valid[7] (out)                         204.6
   u_slice_7/dist_desc_symbol_mask[13]           481.3
   scan_en -> u_ingress.ing_data[27]/SE            2.0   scan_en free at 941 ps, 4,943 loads across the strip

.. image:: top_placement.png
   :width: 100%

Cells are blue and slices grey, at 0.5 um a pixel. The columns in the top strip are the
two pass-through stages (230 um and 450 um) and the repeaters of the bus between them.
The parser and the window checker lie between the first stage and the broadcast
registers at the die's centre.

Instances
---------

The whole design has 278,406 placed instances against about 193,000: 30,406 in the top and
31,000 in each slice. The top's count holds 3,616 port buffers, 4,950 tie cells that hold
the scan inputs low until the chains are stitched, and the repair buffers. Most of the
excess is in the slices.

Not checked
-----------

Hold, the fast corner, the clock tree and routing congestion were not run. The slice views
rest on an unrouted slice with ideal clocks, so these slacks will move once the views come
from the routed slice.
