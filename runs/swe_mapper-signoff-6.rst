Release 1.3 candidate: make signoff from a clean checkout
=========================================================

Run swe_mapper-signoff-6 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh clone
of commit 44f2718, with ``build/`` linked to an empty folder. It built both levels anew with
the flow timed at the sign-off's corners, the designed clock trunk and the spare cells, signed
them off, ran the project's checks, the correlation and the spare table, and then applied
release 1.2's ECO to the new top with its setup repair. The partition's and the top's layouts
equal, byte for byte in their final DEF, those of the development layout 5 of record
swe_mapper-tree-1.

It ran 30 steps in 125 minutes. 29 passed, and the ECO's sign-off failed on its goal of nets
routed again alone::

    == partition-layout: PASS in 123 s
    == partition-signoff: PASS in 1027 s
    == top-layout: PASS in 866 s
    == top-signoff: PASS in 1427 s
    == views: PASS in 115 s
    == floorplan: PASS in 0 s
    == scan-flush: PASS in 9 s
    == four-state: PASS in 1 s
    == read-latency: PASS in 4 s
    == port-properties: PASS in 10 s
    == topmetal2: PASS in 4 s
    == antenna: PASS in 946 s
    == clock-slew: PASS in 2 s
    == level-skew: PASS in 31 s
    == flat-timing: PASS in 68 s
    == correlation: PASS in 47 s
    == spare-table: PASS in 3 s
    == eco-layout: PASS in 140 s
    == eco-signoff: FAIL in 1521 s
    == eco-equivalence: PASS in 2 s
    == eco-views: PASS in 122 s
    == eco-scan-flush: PASS in 7 s
    == eco-four-state: PASS in 1 s
    == eco-read-latency: PASS in 2 s
    == eco-port-properties: PASS in 9 s
    == eco-topmetal2: PASS in 3 s
    == eco-antenna: PASS in 933 s
    == eco-clock-slew: PASS in 2 s
    == eco-level-skew: PASS in 31 s
    == eco-flat-timing: PASS in 49 s

The sign-offs, each with its figures ahead of its verdict::

    figures: ... power_mw=23.553 ... setup_slack_ns=1.2897 hold_slack_ns=0.083342 ...
    SIGNOFF PASS swe_correlator: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

    figures: ... power_mw=122.35 ... setup_slack_ns=0.21016 hold_slack_ns=0.099044 ...
    SIGNOFF PASS swe_mapper: 30 passed; not applicable: frozen, rebuilt, faults, record

    figures: ... power_mw=122.45 ... setup_slack_ns=0.096381 hold_slack_ns=0.090907 ...
    PASS  frozen       9 of 9 items passed, 252 s
    FAIL  goals        4 of 5 items passed, 0 s
    fail nets_rerouted: 802 (at most 800)
    SIGNOFF FAIL swe_mapper_confidence_threshold (not signed off): 30 passed; failed: goals; not applicable: rebuilt, faults, record

``signoff run --release`` on the same build::

    SIGNOFF PASS swe_correlator: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS swe_mapper: 31 passed; not applicable: frozen, rebuilt, faults

The ECO's configuration was not run with ``--release``, because its sign-off fails on the goal.

The clock targets, on the sign-off's extraction at the slow corner (``make check-skew``)::

    PASS top_spread slow: 0.126 ns between 3928 top registers, earliest 2.371, latest 2.497, target 0.20
    PASS port_skew slow: u_corr1, 0.093 ns ..., target 0.30
    PASS level_skew slow: u_corr3, 0.195 ns ..., target 0.50
    PASS insertion slow: latest register of either level at 2.567 ns (u_corr3/...), target 2.80

The project's checks of the base top and of the ECO'd top, each with its fault run::

    SCAN FLUSH PASS
    SCAN FLUSH PASS
    check_antenna: 0 markers (none) in /work/final4/build/antenna/swe_mapper_antenna.lyrdb
    flat timing: func slow setup WNS 0.211 ns (TNS 0.000), hold WNS 0.321 ns (TNS 0.000), 4 ports worse flat than budgeted
    flat timing: func fast setup WNS 2.757 ns (TNS 0.000), hold WNS 0.099 ns (TNS 0.000), 4 ports worse flat than budgeted
    budget check: PASS, 150 budgeted ports in 4 placements, 4 runs, least setup margin 0.334 ns at func_slow u_corr0/rd_req_bank[2]
    correlation-fault: PASS, the session stopped on the missing SPEF
    SCAN FLUSH PASS
    SCAN FLUSH PASS
    check_antenna: 0 markers (none) in /work/final4/build/eco/confidence_threshold/antenna/swe_mapper_antenna.lyrdb
    flat timing: func slow setup WNS 0.096 ns (TNS 0.000), hold WNS 0.319 ns (TNS 0.000), 4 ports worse flat than budgeted
    flat timing: func fast setup WNS 2.752 ns (TNS 0.000), hold WNS 0.091 ns (TNS 0.000), 4 ports worse flat than budgeted
    check-views: PASS
    budget check: PASS, 150 budgeted ports in 4 placements, 4 runs, least setup margin 0.317 ns at func_slow u_corr0/rd_req_bank[2]   (ECO'd top)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run swe_mapper-signoff-5)
     - Release 1.3 candidate
   * - Setup, slow corner: partition, ECO'd top (ns)
     - +0.905, +0.050
     - +1.290, +0.096
   * - Hold, fast corner: partition, ECO'd top (ns)
     - +0.083, +0.035
     - +0.083, +0.091
   * - Latest register, spread of the top's registers (ns)
     - 2.815, 0.344
     - 2.568 ns, 0.139 ns
   * - Least budget margin (ns)
     - 0.453
     - 0.317 ns
   * - Static IR drop at the top, in the partition
     - 0.119%, 0.088%
     - 0.261%, 0.070%
   * - Power in the workload, top (mW)
     - 118.6
     - 122.4 mW
   * - Starting utilization, partition and top
     - 59.2%, 51.7%
     - 59.7%, 53.2%
   * - Cells placed, partition and ECO'd top
     - 22,422, 34,640
     - 23,331, 36,415
   * - Hold buffers, partition and top
     - 53, 639
     - 53, 703

Not kept from release 1.2: the IR drop, the least budget margin and the starting utilization,
each within its own target, and the ECO's sign-off misses its goal of 800 nets routed again by
two (README, Closed and open; ``signoff/pending``).
