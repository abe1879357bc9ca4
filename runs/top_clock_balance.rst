Clock structure across the levels
=================================

Flat timing of the routing pass read setup -151.6 ps and hold -134.5 ps, and its clock arrivals put
the top's registers 185 ps (SS) and 150 ps (FF) after the slices' registers. The tree builder had
balanced the top's registers against the slices' clock pins with a chain of 21 delay buffers
(``delaybuf_0_clk`` to ``delaybuf_20_clk``) in front of the register tree, from the insertion delay
of the slice's clock-tree-stage view. Looking into it showed four faults, two of them in our own
measurement.

What we found
-------------

1. **Flat timing dropped the slice side of every boundary net.** OpenSTA keeps one parasitic
   network a net, from the driver's level, so the slice's own wire from each pin to its first cells
   carried no delay and no capacitance in the flat run (4,228 drivers reported partly annotated).
   The slice's ``clk`` pin then read 204 ps at SS flat against 305 ps in the top's own timing.
   Flat timing now stitches the two levels' SPEF into one network at each slice pin
   (``scripts/own/spef_stitch.py``). On the same databases (top routing pass, slice after its ECO)
   the slices' registers then come 519 to 702 ps at SS instead of 460 to 502 ps, setup reads
   -133.1 ps and hold -20.1 ps (SS) and -31.3 ps (FF), and no driver is partly annotated.
2. **The slice's clock pins were a long, loaded net.** From its ``clk`` pin to its first buffers the
   slice had 2.7 kohm and 24 fF, and the top drove two slices from one buffer, so the clock came
   into the slices with about 300 ps of slew at SS once the nets were stitched. The slice now has
   a ``BUFx16f`` beside each clock pin (``clk_port_buffer``, ``ring_clk_port_buffer`` in
   ``flow/slice/cts.tcl``), and the ``clk`` pin's capacitance in the view fell from 26.5 to 2.4 fF.
3. **The fast view read hold out of the slice too late.** ``write_timing_model`` gives one
   clock-to-output arc a pin, from the late path. In the fast view each arc is now moved to the
   pin's early arrival (``flow/handoff/timing_model.tcl``); ``sts_ready`` went from 286.8 to
   246.8 ps at FF on the same routed slice. Each view is written in a session of its own, from the
   constraints without ``set_driving_cell``, as before.
4. **The builder's chain did not match the slice.** The top's clock-tree stage now takes the
   builder's delay buffers out and builds the chain again by measurement against the slice's mean
   insertion delay at SS and FF, which the view stage writes beside each view
   (``cpd_slice_CORNER.insertion``). RVT buffers slow down about twice from FF to SS and SLVT ones
   1.65 times, so the chain mixes the two; it only grows, and each round adds two thirds of what
   the prediction asks for and measures again.

Balance at the top's clock-tree stage
-------------------------------------

Slices' registers (their pin arrival plus the slice's mean insertion) after the top's registers'
mean, at the top's clock-tree stage with placement-estimated wires. The builder had put 21 delay
buffers in front of the ``clk`` register tree and 17 in front of ``ring_clk``'s. The run used the insertion of
the slice's clock-tree-stage views (clk 374.0 ps at SS and 246.5 ps at FF, ring_clk 170.1 and
119.1 ps), because the routed slice's views of the same run came later; ``make`` takes the routed
slice's.

.. list-table::
   :header-rows: 1

   * - Clock
     - Chain
     - Wanted at the start (SS / FF)
     - Left (SS / FF)
   * - ``clk``
     - 1 ``BUFx6f_ASAP7_75t_R``, 21 ``BUFx6f_ASAP7_75t_SL``
     - 287.9 / 190.2 ps
     - -2.0 / +8.9 ps
   * - ``ring_clk``
     - 1 ``BUFx6f_ASAP7_75t_R``, 20 ``BUFx6f_ASAP7_75t_SL``
     - 265.8 / 184.0 ps
     - -10.6 / +11.0 ps

The wanted delay falls less from SS to FF than any buffer does (1.51 times for ``clk``, 1.44 for
``ring_clk``), so the mix cannot take both corners to zero, and about 10 ps is left at one of them.

Not yet shown
-------------

Flat timing of the rebuilt levels has not run in this pass: the top was still being routed when the
pass was recorded. The register tree's own skew is still wide (port registers of the ingress 160 ps
apart at SS, see `top_pin_field.rst`_), which is the next item.

.. _top_pin_field.rst: top_pin_field.rst
