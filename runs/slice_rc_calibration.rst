Slice wire parasitics calibrated to the routed extraction
=========================================================

Every slice stage before extraction estimates its wires from the platform's
``setRC.tcl``, which the kit fitted on four other designs. On the routed slice the
placement estimate read the worst setup slack at SS as +9.7 ps, where the extraction reads
-40.7 ps, and it passed 43 endpoints that violate with extraction. This run fits the wire
R and C to the slice's own routed database and writes them to ``flow/slice/wire_rc.tcl``,
which ``scripts/rc_calibrate.py`` generates.

Inputs
------

The database is ``build/cpd_slice/final.odb`` after the slice ECO. It is the same file,
byte for byte, as ``6_final.odb`` and as sign-off's own copy of the layout. The extraction
is sign-off's ``build/signoff/cpd_slice/parasitics/SS.spef``. It differs from the flow's
``6_final.spef`` only in its date line, because both come from the same OpenRCX rules and
via resistances, and ASAP7 has one rule set, so sign-off's ``FF.spef`` is the same file
again. Timing uses the kit's slow Liberty and ``constraints/cpd_slice.func.sdc``, read as
``flow/slice/corners.tcl`` reads it, with propagated clocks. With the extraction this
gives the same worst slack as sign-off (-40.7 ps at
``u_desc_buffer.candidates[1]$_SDFF_PN0_/D``).

Method
------

For each of the 25,883 routed signal nets the script reads the extracted wire capacitance
and resistance, the routed length and via count on each layer, the Steiner length of the
placement estimate, and the global-route length on each layer from the guides that the
database keeps. Clock nets are left out, because the stages put them on M5.

The per-layer values come from a non-negative least-squares fit of the extracted values
against the routed length, on every layer that carries at least 2% of the routed signal
length. That is M2 to M5. The slice routes no signal wire on M1, M6 or M7, so those keep the
platform's values, as do all vias. The vias are taken out of the extracted resistance
before the fit. A fit that leaves them free gives 17.4 to 17.7 ohm for V1 to V3 and
12.2 ohm for V4, close to the platform's 17.2 and 11.8 ohm.

The placement value of capacitance is the extracted total over the Steiner total, which
includes the routing detours (the routed wire is 7% longer than the Steiner trees). Its
resistance is the extracted wire resistance without the vias, over the same length. We
first took the vias in as well (47.5 ohm/um). That made the scan-out nets, about 264 um on
M5 at 19 ohm/um, more than twice as resistive as extracted. Placement then read -102.7 ps
at ``scan_out[1]``, which the extraction passes by 100 ps, and a TNS of -3,409 ps. A via
sits in series with one pin and adds well under a picosecond, so the estimate leaves it
out.

.. list-table:: Wire values, platform and fitted (R in ohm/um, C in fF/um)
   :header-rows: 1

   * - Layer
     - Share of routed length
     - R platform
     - R fitted
     - C platform
     - C fitted
   * - M2
     - 17.9%
     - 46.23
     - 30.89
     - 0.1845
     - 0.2045
   * - M3
     - 43.2%
     - 36.33
     - 31.61
     - 0.1540
     - 0.1857
   * - M4
     - 16.9%
     - 20.31
     - 18.20
     - 0.1894
     - 0.1857
   * - M5
     - 22.0%
     - 19.30
     - 19.02
     - 0.1716
     - 0.1817
   * - Placement, per Steiner um
     -
     - 32.32
     - 28.37
     - 0.1733
     - 0.2024

Correlation
-----------

Per net, the estimated wire capacitance over the extracted one reads as follows. The
ratio is taken over the nets that have an estimate (33 to 40 nets have none), and R² is
that of the estimate as a prediction of the extracted value.

.. list-table:: Wire capacitance per net, estimate over extraction
   :header-rows: 1

   * - Estimate
     - Mean ratio
     - Ratio std
     - Total ratio
     - R²
   * - Placement, platform
     - 0.974
     - 0.316
     - 0.838
     - 0.920
   * - Placement, fitted
     - 1.139
     - 0.368
     - 0.981
     - 0.949
   * - Global route, platform
     - 1.695
     - 1.532
     - 0.931
     - 0.952
   * - Global route, fitted
     - 1.915
     - 1.727
     - 1.043
     - 0.964

The mean ratio is above one because short nets, which are most of the count, get more
estimate than they have wire. Only the total and R² weigh the nets by their wire. The
per-layer values on the routed lengths reach R² 0.979 for capacitance and 1.000 for the
wire resistance.

Timing at SS on the same routed database, with each estimate in place of the extraction,
compares as below. The errors are the estimate's slack minus the extracted one. The
825 endpoints are those whose extracted slack is under 100 ps.

.. list-table:: Setup slack at SS (ps)
   :header-rows: 1

   * - Figure
     - Extracted
     - Placement, platform
     - Placement, fitted
     - Global route, platform
     - Global route, fitted
   * - Worst slack
     - -40.7
     - 9.7
     - -24.5
     - 0.6
     - -21.1
   * - TNS
     - -352.3
     - 0
     - -956.1
     - 0
     - -1,592.5
   * - Mean error, 20 worst endpoints
     -
     - 51.6
     - 16.7
     - 38.5
     - 11.6
   * - Largest error, 20 worst endpoints
     -
     - 88.2
     - 47.7
     - 85.9
     - 53.2
   * - Mean error, 825 endpoints
     -
     - 25.9
     - -4.6
     - 11.6
     - -12.4
   * - Error std, 825 endpoints
     -
     - 19.1
     - 15.3
     - 18.7
     - 15.3
   * - Violations that extraction does not show
     -
     - 0
     - 96
     - 0
     - 167
   * - Violations missed
     -
     - 43
     - 16
     - 43
     - 13

Four lines of the run's endpoint list:

.. code-block:: text

   endpoint                                   extracted  placement_platform  placement_fitted  global_route_platform  global_route_fitted
   u_desc_buffer.candidates[1]$_SDFF_PN0_/D       -40.7                47.5               7.0                   22.8                -12.8
   u_sched_writer.stale_symbols[5]$_DFFE_PP_/D    -33.5                38.1              -5.8                   52.4                 19.7
   u_desc_buffer.candidates[4]$_SDFF_PN0_/D       -32.8                39.6               3.1                   14.8                -17.4
   u_bfp_unpack.word[14]$_DFF_P_/D                 -7.9                10.5             -24.5                   12.1                -17.8

The placement estimate is now close to unbiased near the critical paths. The 20 worst
endpoints still read 17 ps kinder, and most of them are the descriptor buffer's candidate
registers. Three nets on the worst path (``_10446_``, ``_10447_`` and ``_04435_``, 50 to
69 um of Steiner length) carry 29 to 38% more wire capacitance than the platform estimate
gives them, against 19% over all nets, so the fitted values still leave them 10 to 18%
short. The clock tree reads the same with both parasitics (launch at 415 ps, capture at
1,309 ps on the worst path).

The global-route guides are 343,807 um long against 325,104 um of routed wire, so the
per-layer values, which describe the routed wire, make the global-route estimate read 4%
high in total and 12 ps pessimistic near the critical paths. Fitting the layers to the
guide lengths instead would take M2 down to 0.155 fF/um, because the guides count the pin
access at gcell size. We kept the fit to the routed wire.

On release 1.2's slice
----------------------

The script ran again on the release's final slice (run record "Release 1.2 from an empty folder: one
make signoff at 8277fba": its ``build/cpd_slice/final.odb`` and sign-off's ``SS.spef``), in a scratch
checkout at 3 threads, 74 seconds. The flow has used the fitted values since the records above, so
this is the correlation of the estimates that built the release. The fitted columns are the values
fitted again on this database; they differ from the committed ``flow/slice/wire_rc.tcl`` by 0.7% at
most on a layer's resistance, 1.4% on a layer's capacitance, and 0.7% on the placement estimate's
resistance per um. The refitted file was thrown away, so the flow still uses the committed one.
Excerpt of its ``summary.txt``::

    setup slack at SS of the 20 worst endpoints with the extraction (ps)
    endpoint                                      extracted  placement_platform  placement_fitted  global_route_platform  global_route_fitted
    u_sched_writer.stale_symbols[9]$_DFFE_PP_/D         6.6                70.2              18.6                   52.1                 16.1
    u_sched_writer.rbg_mask[13]$_DFFE_PP_/D             7.7                88.6              35.2                   62.8                 18.5
    u_sched_writer.stale_symbols[12]$_DFFE_PP_/D       13.4                99.2              49.6                   71.0                 38.2
    worst                                               6.6                28.5              10.4                    9.9                 -8.9
    mean error, 20 worst                                                   45.9              14.1                   27.6                  2.9
    largest error, 20 worst                                                85.9              36.2                   57.6                 24.8
    mean error, 764 under 100 ps                                           18.2              -6.4                   -1.3                -20.6
    error std, 764 under 100 ps                                            21.4              15.0                   23.2                 18.1

Against the target "placement-stage slack within 15 ps of sign-off's on the same paths":

* The worst slack reads 10.4 ps with the placement estimate and 6.6 ps extracted, 3.8 ps apart. The
  placement stage of the release build itself printed ``worst slack max 7.65`` with ideal clocks
  (``build/cpd_slice/logs/3_3_place_dp.log``).
* Over the 20 worst endpoints the placement estimate reads 14.1 ps kinder on average (45.9 with the
  platform's values), and over the 764 endpoints under 100 ps it reads 6.4 ps harsher on average.
* Endpoint by endpoint it is not met: 12 of the 20 worst read more than 15 ps kinder, up to 36.2 ps on
  ``u_sched_writer.stale_symbols[12]``. The schedule writer's paths carry the largest errors here, as
  the descriptor buffer's did before. The global-route estimate is within 2.9 ps on average there.

Sign-off's slice setup is +6.6 ps at SS, so the path needed no retiming in the RTL.

Use and commands
----------------

``flow/slice/wire_rc.tcl`` sets every routing layer, every via and the signal wire of the
placement estimate, and leaves the clock wire alone. The sessions behind the figures above
source it right after the platform's ``setRC.tcl`` and before ``set_wire_rc -clock -layer
M5``, so the clock wires take the fitted M5 values. The script takes about 3 minutes at 3 threads:

.. code-block:: text

   export PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 VT_LIST="RVT LVT SLVT"
   python3 scripts/rc_calibrate.py --odb build/cpd_slice/final.odb \
       --spef build/signoff/cpd_slice/parasitics/SS.spef --work build/rc_calibrate --threads 3

The script stops with exit status 1, and writes no output file, when the SPEF names
another design, holds a different set of nets, leaves a routed net without parasitics or
does not follow the routed wires, and when the database has an unrouted net or no wires.
Three bad inputs were run. The first is the SPEF that the ECO extracted from the routed
database before its repair, the second is the placed database, and the third is a scratch
copy of sign-off's SPEF with every resistance tripled:

.. code-block:: text

   rc_calibrate: build/cpd_slice/5_3_eco_input.spef holds 26263 nets, build/cpd_slice/final.odb has 26383 routed nets
   rc_calibrate: build/cpd_slice/3_3_place_dp.odb has no routed wires
   rc_calibrate: .../SS_res_x3.spef does not follow the wires of build/cpd_slice/final.odb: 100.0% of the signal
   nets have an extracted resistance outside half to one and a half times that of their routed wires

Not checked
-----------

Only setup at SS in function mode was compared. Hold, the FF corner and scan shift were
not. The comparison keeps the constraints' case analysis on ``scan_en``, as sign-off does,
while the stages free it. No stage was run with the new file, so its effect on repair and
on the routed result is not known, and the fit rests on this one database. The
global-route estimate used the guides of the ECO's route kept in the final database, not a
fresh global route, and the tool printed 10 warnings of a missing route to a pin
(EST-0026). We did not find out why the extracted resistance of M2 lies a third under its
sheet resistance over the routed length. Clock nets were not fitted.
