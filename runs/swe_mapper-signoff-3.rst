Release 1.0: make signoff from a clean checkout and the release bars
====================================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 220660b, with
``build/`` linked to an empty folder. It rebuilt the partition from synthesis to GDS and its
views, signed it off, rebuilt the top from synthesis through both repair stages to GDS, signed
it off, built the top's hand-off views, and ran every check of the project's own with its
fault run. It took 77 minutes, and all 15 steps passed::

    == partition-layout: PASS in 98 s
    == partition-signoff: PASS in 1010 s
    == top-layout: PASS in 971 s
    == top-signoff: PASS in 1374 s
    == views: PASS in 139 s
    == floorplan, scan-flush, four-state, read-latency, port-properties, topmetal2: PASS
    == antenna: PASS in 936 s
    == clock-slew, level-skew, flat-timing: PASS

Both sign-offs passed whole and wrote their figures to ``runs/signoff.csv``::

    SIGNOFF PASS swe_correlator: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

    figures: ... power_mw=118.84 period_ns=7.5 setup_slack_ns=0.078244 hold_slack_ns=0.085871 ...
    SIGNOFF PASS swe_mapper: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's repair stage read setup +0.176 ns on its own extraction, and the sign-off's timing of
its result still missed by 0.065 ns on two read-data endpoints and one pin over its slew limit,
as in run 28 (swe_mapper-route-2). ``top-fix`` then upsized 21 cells and put one buffer on the
slow wire, and the whole sign-off read setup +0.078 ns. The layout of every stage matched run
28's, which ran with 6 and 8 threads.

``signoff run --release`` then ran at both levels on the same build::

    SIGNOFF PASS swe_correlator: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS swe_mapper: 31 passed; not applicable: frozen, rebuilt, faults

The release run of the top noted that the kit's extra DRC rules were not run for a release of
over 10,000 cells and that density was not checked, as the whole sign-off does.

.. list-table::
   :header-rows: 1

   * - Check of the project's own
     - Result
   * - flat timing, func and shift, slow and fast
     - setup +0.078 ns (func slow), hold +0.086 ns (func fast); no partition port that passes
       alone fails flat (44 at the slow corner are worse flat than their budget, covered by
       slack inside the partition)
   * - skew between levels, slow corner
     - 0.127 ns at the worst partition's ports (target 0.30), 0.223 ns overall (0.50), latest
       top register 2.457 ns by the flow's extraction
   * - stricter antenna deck over the merged GDS
     - 0 markers, no net between 200 and 220
   * - hand-off views against the routed top
     - every port within its tolerance at all three corners (worst 7.7 ps, ``reg_addr[6]``
       setup, against 12.1 ps; tolerances 11.3 to 15.2 ps)
   * - floorplan, both levels
     - 5 of 5 and 12 of 12
   * - scan flush, four-state, read latency, port properties, TopMetal2, clock-path slew
     - pass; clock-path slew not applicable, since no SDC limits it

Every fault run failed as it should: the damaged floorplan, the broken chain, the control
register without reset, the extra register on the read path, each broken port rule, the close
TopMetal2 lines, the 1000 um Metal3 antenna into a block, the damaged views, the tight
clock-slew limit, the late partition clock and the scaled SPEF.

The skew and clock-slew checks of this run read the repair stage's database, from before
``top-fix``, whose changes touch no clock net. A later commit points both at the ``fix``
database, where ``make check-skew`` gives the same figures.

The bench took 103 s in all on the loaded machine (73 to 86 s alone), against the project's
aim of 40 s, which stays open in ``signoff/pending``.
