Partition: the flow's timing against the sign-off's
===================================================

The sign-off extracts the routed layout with the kit's rules in OpenROAD and times the slow
corner with 1.12 times that capacitance and the fast corner with 0.88 times. Up to release 1.2
the flow timed every stage with the kit's nominal values, and its final report read the
router's own extraction. This record compares the two on the same routed database, before the
flow was changed (release 1.2's partition, run swe_mapper-signoff-5) and after (release 1.3's,
run swe_mapper-signoff-6), with ``make correlation``: one session for each mode and corner,
which times the database on the flow's wires and on the sign-off's SPEF, and compares the
placement and global-route estimates with the sign-off's extraction at the endpoints of the
100 worst setup paths.

Before
------

On release 1.2's routed partition, the router's extraction read the flow's final slack 79 ps
under the sign-off's at the slow corner, and the clock arrivals 20 to 31 ps early at the fast
corner::

    partition func slow   sign-off setup 0.904  hold 0.281  clock 1.038 to 1.144
                          flow     setup 0.825  hold 0.280  clock 1.018 to 1.125
    partition func fast   sign-off setup 1.816  hold 0.083  clock 0.420 to 0.495
                          flow     setup 1.826  hold 0.087  clock 0.404 to 0.464

Two causes were found net by net on the 952 nets of the 100 worst paths:

- The router's extraction takes each cut's resistance from the database, where the kit's
  estimate values (``set_layer_rc -via``) leave 2 ohms for Via1 to Via4, a tenth of the
  technology LEF's 20 ohms, which the sign-off uses. The router read a fifth of the sign-off's
  wire resistance.
- Its capacitance was 6.6% over the sign-off's on those nets (14% per net at the median), with
  more coupling and less grounded capacitance.

The estimates before routing read the kit's nominal values. On the same nets the placement
estimate has 1.28 times and the global-route estimate 1.34 times the sign-off's nominal
capacitance, so with the corner's scale alone the slow corner's arrivals came 0.27 and
0.32 ns late on average.

Fix
---

Every stage now reads ``flow/common/corner_rc.tcl``: the kit's values scaled to each corner,
the placement wire capacitance times 0.78 and the global-route layer capacitance times 0.75
(partition floorplan document, Wire parasitics). The final stage's timing and the views read an
OpenROAD extraction of the routed DEF, which equals the sign-off's net for net (total
capacitance and resistance of the worst paths' nets and of the clock nets at a ratio of 1.000).

After
-----

On release 1.3's routed partition (run swe_mapper-signoff-6)::

    correlation: partition func slow   sign-off setup 1.290  hold 0.254  clock 1.092 to 1.190
                                       flow     setup 1.290  hold 0.254  clock 1.092 to 1.190
    correlation: partition func fast   sign-off setup 1.847  hold 0.083  clock 0.451 to 0.509
                                       flow     setup 1.847  hold 0.083  clock 0.451 to 0.509

.. list-table:: Endpoint arrival on the 100 worst setup paths, estimate less sign-off's extraction, mean and largest (ns)
   :header-rows: 1

   * - Estimate
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - placement, kit's values (before)
     - +0.115, +0.313
     - +0.104, +0.210
     - +0.130, +0.214
     - +0.099, +0.171
   * - placement, corner values fitted (after)
     - -0.004, +0.186
     - +0.018, +0.082
     - +0.053, +0.099
     - +0.021, +0.040
   * - global route, kit's values (before)
     - +0.136, +0.373
     - +0.084, +0.138
     - +0.107, +0.211
     - +0.085, +0.159
   * - global route, corner values fitted (after)
     - -0.004, +0.066
     - +0.001, +0.025
     - +0.012, +0.043
     - +0.004, +0.015

The flow's final slacks and clock arrivals now equal the sign-off's at both corners and modes,
within the 50 ps and 20 ps that the release asked for. The remaining error of the estimates is
the placement's view of wires that are not yet routed; a mean within 53 ps was judged enough,
since the repairs that decide the last slack run on extracted wires.

Not measured: the typical corner, which no stage of the flow repairs against.
