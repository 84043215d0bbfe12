Release 1.1: make signoff from a clean checkout and the release bars
====================================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 6232aaf, with
``build/`` linked to an empty folder. It rebuilt the partition from synthesis to GDS with its
timing and budget views, signed it off, rebuilt the top from synthesis through both repair
stages to GDS, signed it off, built the top's hand-off views, and ran every check of the
project's own with its fault run, the new budget check among them. It took 62 minutes, and
all 15 steps passed::

    == partition-layout: PASS in 72 s
    == partition-signoff: PASS in 692 s
    == top-layout: PASS in 681 s
    == top-signoff: PASS in 1130 s
    == views: PASS in 165 s
    == floorplan, scan-flush, four-state, read-latency, port-properties, topmetal2: PASS
    == antenna: PASS in 856 s
    == clock-slew, level-skew: PASS
    == flat-timing: PASS in 41 s
    15 passed, 0 failed

Both sign-offs passed whole and wrote their figures to ``runs/signoff.csv``::

    figures: ... power_mw=22.943 period_ns=7.5 setup_slack_ns=0.90484 hold_slack_ns=0.083319 ...
    SIGNOFF PASS swe_correlator: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

    figures: ... power_mw=118.54 period_ns=7.5 setup_slack_ns=0.050247 hold_slack_ns=0.034684 ...
    SIGNOFF PASS swe_mapper: 30 passed; not applicable: frozen, rebuilt, faults, record

Each run prints its figures ahead of its verdict line.

Every stage matched run top 4 of swe_mapper-budgets-2, which ran in another build folder: the
repair stage read setup +0.433 ns on its own extraction, the sign-off's timing of its result
missed by 0.040 ns on one read-data endpoint, and the fix stage upsized that path's six cells.

The flat-timing step ends with the budget check, which passed, and its fault run, which
reported each of its four damages by name::

    flat timing: func slow setup WNS 0.050 ns (TNS 0.000), hold WNS 0.310 ns (TNS 0.000), 4 ports worse flat than budgeted
    flat timing: func fast setup WNS 2.937 ns (TNS 0.000), hold WNS 0.035 ns (TNS 0.000), 4 ports worse flat than budgeted
    budget check: PASS, 150 budgeted ports in 4 placements, 4 runs, least setup margin 0.454 ns at shift_slow u_corr0/res_data[10]
    budget fault: PASS, 4 damages reported by name

The four ports worse flat than alone in each run are the partitions' ``rst_n``, which has no
budget: its bound is a ``set_max_delay`` from the top's reset port.

``signoff run --release`` then ran at both levels on the same build::

    SIGNOFF PASS swe_correlator: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS swe_mapper: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (swe_mapper-signoff-3)
     - Release 1.1 (this run)
   * - Setup, partition and top (ns)
     - +0.657, +0.078
     - +0.905, +0.050
   * - Hold, partition and top (ns)
     - +0.082, +0.086
     - +0.083, +0.035
   * - Flat timing, setup and hold (ns)
     - +0.078, +0.086
     - +0.050, +0.035
   * - Budgeted ports over budget
     - 40 (up to 2.307 ns over)
     - 0 (0.454 ns to spare at the least)
   * - Skew between levels at the ports and overall (ns)
     - 0.127, 0.223
     - 0.159, 0.304
   * - Cells after synthesis, partition and top
     - 18,878, 21,089
     - 18,960, 21,036
   * - Cells as placed, partition and top
     - 22,380, 34,253
     - 22,422, 34,524
   * - Static IR drop, partition and top
     - 0.088%, 0.121%
     - 0.088%, 0.119%
   * - Power in the workload, partition and top (mW)
     - 23.1, 118.8
     - 22.9, 118.5
   * - Throughput at 8 lag lanes (cycles per pixel)
     - 201.9
     - 201.9
   * - Antenna markers in the merged GDS
     - 0
     - 0

Setup and hold at the top and the skew between levels lost some of their margin, and all
stay within their targets. The top's repairs now give the partition ports' paths their share
of the period in place of their least drive, which leaves the other paths less in hand. The
outlines, the channels, the read latency of six cycles and the throughput are unchanged.

Not run: layer density, a second placement seed.
