Top: the flow's timing against the sign-off's
=============================================

As for the partition (record swe_correlator-correlation-1), ``make correlation`` times the
routed top on the flow's wires and on the sign-off's SPEF, with the partition's and the
SRAMs' views, and compares the estimates before routing with the sign-off's extraction on the
100 worst setup paths. The top's routed database is the one that ``make top-fix`` writes.

Before
------

On release 1.2's top (run swe_mapper-signoff-5), the router's extraction, with a fifth of the
sign-off's wire resistance, read the functional setup 333 ps better than the sign-off did, the
clock 105 to 175 ps early, and hold 41 ps better at the slow corner::

    top func slow   sign-off setup 0.050  hold 0.310  core_clk 2.471 to 2.815
                    flow     setup 0.383  hold 0.269  core_clk 2.366 to 2.687
    top func fast   sign-off setup 2.930  hold 0.035  core_clk 1.089 to 1.283
                    flow     setup 2.968  hold 0.035  core_clk 0.977 to 1.108

``make check-skew`` read the same extraction, so it found the latest register at 2.551 ns
where the sign-off's extraction gave 2.815 ns, and passed.

Fix
---

The top's stages read the same corner values as the partition's (``flow/common/corner_rc.tcl``),
but without a fitted factor: on the top's worst paths, long nets under drive-1 cells, the
placement estimate has 0.80 times the sign-off's capacitance on data nets and 1.22 times on
clock nets, and a factor that corrects one worsens the other (floorplan document, Wire
parasitics). The repair on the routed database sets the cuts to the LEF's resistance before it
extracts, each stage's final timing reads an OpenROAD extraction of its DEF, and ``check-skew``
and ``clock-insertion`` read the sign-off's own SPEF.

One gap is the router's timer itself. On a path of drive-1 cells into 180 to 280 fF, with
slews over 1 ns at the slow corner, the sign-off's timer gave 0.21 ns less slack than the
router's on the same SPEF (run swe_mapper-tree-1, layout 3, ``u_store.u_bank2.dout[55]`` to
``u_xbar.rd_data[55]``). The last repair stage therefore takes its paths from the sign-off's
own timing (``make top-fix``), with 0.1 ns of setup and 0.04 ns of hold in hand.

After
-----

On release 1.3's top (run swe_mapper-signoff-6), the flow's final timing and the sign-off's
agree to the picosecond, and the clock arrivals exactly::

    correlation: top func slow    sign-off setup 0.211  hold 0.321  core_clk 2.371 to 2.497
                                  flow     setup 0.211  hold 0.321  core_clk 2.371 to 2.497
    correlation: top func fast    sign-off setup 2.751  hold 0.099  core_clk 1.019 to 1.155
                                  flow     setup 2.751  hold 0.099  core_clk 1.019 to 1.155
    correlation: top shift slow   sign-off setup 1.609  hold 0.322
    correlation: top shift fast   sign-off setup 5.195  hold 0.099

The stage timing of ``make top-fix`` gave setup +0.211 ns, and the sign-off's own slack check
+0.210 ns.

.. list-table:: Endpoint arrival on the 100 worst setup paths, estimate less sign-off's extraction, mean and largest (ns)
   :header-rows: 1

   * - Estimate
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - placement, kit's values (before)
     - -1.175, -2.019
     - +0.040, +0.139
     - +0.222, +0.344
     - +0.412, +0.475
   * - placement, corner values (after)
     - -0.715, -1.496
     - -0.042, -0.138
     - +0.454, +0.583
     - +0.300, +0.358
   * - global route, kit's values (before)
     - -0.811, -2.009
     - +0.059, -0.183
     - +0.050, +0.217
     - +0.185, +0.275
   * - global route, corner values (after)
     - -0.308, -1.566
     - -0.028, -0.313
     - +0.268, +0.450
     - +0.092, +0.174

The top's estimates before routing stay apart from the extraction: the functional paths read
0.3 to 0.7 ns early on average and the shift paths 0.1 to 0.5 ns late. The cause is the same
on every row. The worst functional paths run from drive-1 cells over 100 to 330 fF of wire,
whose slew the estimate reads far too sharp, and no single wire value fits both them and the
shorter shift paths. The estimates only steer placement and the repair before the tree; the
repair on the routed database and the fix stage then time extracted wires, which agree with
the sign-off's, so the final figures hold.

Not measured: the typical corner.
