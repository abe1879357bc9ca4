Top: ring_clk's register branch ends at its root
================================================

Release 1.1 missed the clock balance between the levels on ``ring_clk`` at FF. Flat timing put the mean
clock arrival of the top's 74 ``ring_clk`` registers at 632.3 ps at SS and 444.6 ps at FF, and that of
each slice's registers at 641.5 to 647.0 ps and 427.8 to 439.7 ps. The top came 14.7 ps early at SS and
16.8 ps late at FF, against a limit of 15 ps. Delay buffers could not close it from either side, since
every buffer slows down 1.7 to 1.9 times from FF to SS, and the lag needed delay at SS and less at FF.

Cause
-----

We walked the ``ring_clk`` tree of release 1.1 in sta on the flat design, one corner a session, with
the flat parasitics of its own flat timing, and read the instance locations from its final database.
The port is at the west edge. The slices' trunk runs east from it (``clkslice_ring_clk_trunk_r1`` to
``r8``, x 37 to 296 um) to the point where the two branches part. From there the register branch ran
back west (``clkslice_ring_clk_branch1_r1`` to ``r6``, x 294 to 99 um), through two repeaters of the
tree builder's long-wire repair (``wire13772`` at x 60 um, ``wire13771`` at x 124 um) and on to the
register tree's root ``clkbuf_0_ring_clk`` at x 183 um::

    pin                                  SS (ps)   FF (ps)
    clkslice_ring_clk_trunk_r8/A         192.3     128.4
    clkslice_ring_clk_branch1_r1/A       275.2
    wire13772/A                          423.6
    clkbuf_0_ring_clk/A                  500.9
    top registers, mean                  632.3     444.6

The builder's repair (``RSZ-0047``, 2 long wires, 3 buffers) had put the two repeaters on the wire
from the port to the root. The clock-tree stage then took the port's remaining load, the first
repeater, as the end of the register branch, so the branch carried about 250 um of wire that the root
did not need. Wire slows down less from FF to SS than a buffer does, and the top's path came out with
a ratio of 1.42 from FF to SS, against 1.47 to 1.51 through the slices.

Fix
---

Commit b6514c3: before the register branch is spanned, ``clock_balance::drop_repeaters`` bypasses and
removes the builder's repeaters on the port's net, so the branch ends at the root. For ``clk`` there
were none, and its tree did not change.

Trial on release 1.1's placement
--------------------------------

The top's stages from its clock tree to fill ran by ``make`` in a copy of release 1.1's build folder,
at 8 threads, with the change in place. The slice and the top's placement are release 1.1's. Its
sign-off ran as ``signoff run --only parasitics,slack,clocks,electrical``, followed by the own flat
timing and targets.

At the clock-tree stage the top's lag behind the slices now lies inside the buffers' ratio, and the
balance brings it to the same side at both corners::

    means before the balance (ps)   top SS    slices SS        top FF    slices FF
    release 1.1                     529.8     559.4 to 561.6   370.0     371.9 to 373.8
    trial                           383.9     559.3 to 561.5   269.8     371.9 to 373.8
    after the balance
    release 1.1                     549.3     558.4 to 560.6   381.2     371.2 to 373.1
    trial                           542.7     558.2 to 560.4   363.3     371.1 to 373.1

The ECO's first round balances again on the routed wires, and its later rounds trim by threshold
voltage. The trim's spread of the group means (top and eight slices, the worse corner) fell from
15.1 and 14.4 ps in release 1.1's second and third rounds to 7.7 and 7.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Trial
   * - ``ring_clk`` between the levels, SS (own ``level_clock_balance``)
     - 14.7 ps
     - 5.9 ps
   * - ``ring_clk`` between the levels, FF
     - 16.8 ps (miss)
     - 6.8 ps
   * - ``clk`` between the levels, SS and FF
     - 11.1 and 10.6 ps
     - 10.5 and 10.7 ps
   * - Top setup at SS, hold at FF (sign-off)
     - +23.9 and +4.9 ps
     - +24.4 and +5.2 ps
   * - Top ``shift`` setup at SS
     - +338.7 ps
     - +259.8 ps
   * - Flat timing, ``func`` setup at SS and hold at FF
     - +6.6 and +1.5 ps
     - +6.6 and +1.5 ps
   * - Flat timing, ``shift`` setup at SS and hold at FF
     - +171.7 and +2.3 ps
     - +90.2 and +3.5 ps
   * - Port register skew, flat over both levels, worst (own ``port_clock_skew``, limit 47 ps)
     - 42 ps (``ring_clk`` at SS)
     - 46 ps (``ring_clk`` at FF, ``u_ring_node.ring_out_data[0]``)
   * - Top clock slew, port skew (sign-off)
     - 32.8 and 35.8 ps
     - 36.4 and 37.2 ps
   * - Wire length, sum of maximum delays (sign-off ``routing``, ``exceptions``)
     - 650,334 um, 4.0403 ns
     - 650,600 um, 4.0643 ns

The flat port register skew of ``ring_clk`` at FF rose to 46 ps, 1 ps under its limit. The top's
earliest ``ring_clk`` register, ``u_ring_node.ring_out_data[0]``, hangs alone on ``clksplit_4_ring_clk``,
one of the buffers that the clock-tree stage gives to registers with no leaf near. It came 17.5 ps
earlier at FF with the rest of the top's registers (386.0 ps against 403.5 ps), while the mean of both
levels' port registers stayed at 432 ps. It is listed as a weakness.

Release 1.2 (run record "Release 1.2: both levels built by make signoff, with ring_clk's register
branch at its root") built the top with this change by ``make signoff`` and gave the same figures.
