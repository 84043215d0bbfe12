Release 1.3: make signoff from a clean checkout
===============================================

Run swe_mapper-signoff-8 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh clone
of commit 4bb755e, with ``build/`` linked to an empty folder. It built both levels anew,
signed them off, ran the project's checks, the correlation and the spare table, and applied
release 1.2's ECO to the new top with the held route and the repair of records
swe_mapper_confidence_threshold-eco-2 and -eco-3. The partition's and the base top's final DEF
equal those of runs swe_mapper-signoff-6 and -7 byte for byte, so the base's figures are theirs.

It ran 30 steps in 123 minutes, and all 30 passed::

    == partition-layout: PASS in 117 s
    == partition-signoff: PASS in 869 s
    == top-layout: PASS in 808 s
    == top-signoff: PASS in 1260 s
    == views: PASS in 131 s
    == floorplan: PASS in 0 s
    == scan-flush: PASS in 7 s
    == four-state: PASS in 1 s
    == read-latency: PASS in 3 s
    == port-properties: PASS in 9 s
    == topmetal2: PASS in 4 s
    == antenna: PASS in 936 s
    == clock-slew: PASS in 1 s
    == level-skew: PASS in 38 s
    == flat-timing: PASS in 58 s
    == correlation: PASS in 24 s
    == spare-table: PASS in 1 s
    == eco-layout: PASS in 113 s
    == eco-signoff: PASS in 1363 s
    == eco-equivalence: PASS in 3 s
    == eco-views: PASS in 119 s
    == eco-scan-flush: PASS in 8 s
    == eco-four-state: PASS in 1 s
    == eco-read-latency: PASS in 2 s
    == eco-port-properties: PASS in 9 s
    == eco-topmetal2: PASS in 4 s
    == eco-antenna: PASS in 999 s
    == eco-clock-slew: PASS in 2 s
    == eco-level-skew: PASS in 33 s
    == eco-flat-timing: PASS in 58 s

The sign-offs, each with its figures ahead of its verdict::

    figures: ... power_mw=23.553 ... setup_slack_ns=1.2897 hold_slack_ns=0.083342 ...
    SIGNOFF PASS swe_correlator: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

    figures: ... power_mw=122.35 ... setup_slack_ns=0.21016 hold_slack_ns=0.099044 ...
    SIGNOFF PASS swe_mapper: 30 passed; not applicable: frozen, rebuilt, faults, record

    figures: ... power_mw=122.44 ... setup_slack_ns=0.12609 hold_slack_ns=0.094517 ...
    frozen: cells_added 261, cells_removed 95, cells_resized 0, cells_moved 0, nets_rerouted 699
    goals: cells_moved 0 (at most 0), cells_added 261 (at most 294), nets_rerouted 699 (at most 800)
    SIGNOFF PASS swe_mapper_confidence_threshold: 31 passed; not applicable: rebuilt, faults, record

``signoff run --release`` on the same build::

    SIGNOFF PASS swe_correlator: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS swe_mapper: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS swe_mapper_confidence_threshold: 32 passed; not applicable: rebuilt, faults

The clock targets of the ECO'd top, on the sign-off's extraction at the slow corner
(``make eco-check-skew``)::

    PASS top_spread slow: 0.136 ns between 3936 top registers, earliest 2.351, latest 2.487, target 0.20
    PASS port_skew slow: u_corr1, 0.091 ns ..., target 0.30
    PASS level_skew slow: u_corr3, 0.206 ns ..., target 0.50
    PASS insertion slow: latest register of either level at 2.557 ns (u_corr3/...), target 2.80

The project's checks of the ECO'd top, each with its fault run::

    check_antenna: 0 markers (none) in .../eco/confidence_threshold/antenna/swe_mapper_antenna.lyrdb
    flat timing: func slow setup WNS 0.127 ns (TNS 0.000), hold WNS 0.314 ns (TNS 0.000), 4 ports worse flat than budgeted
    flat timing: func fast setup WNS 2.754 ns (TNS 0.000), hold WNS 0.095 ns (TNS 0.000), 4 ports worse flat than budgeted
    budget check: PASS, 150 budgeted ports in 4 placements, 4 runs, least setup margin 0.278 ns at func_slow u_corr0/rd_req_bank[2]
    check-views: PASS (every port of the three views within 9.2 ps of the routed top)

After the run, ``make port-margins`` (in commit 4bb755e, on the same build) gave the margins at the
block's ports and the neighbours' clock windows of the integration notes, and ``make
eco-picture`` the README's picture.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run swe_mapper-signoff-5)
     - Release 1.3
   * - Setup, slow corner: partition, ECO'd top (ns)
     - +0.905, +0.050
     - +1.290, +0.126
   * - Hold, fast corner: partition, ECO'd top (ns)
     - +0.083, +0.035
     - +0.083, +0.095
   * - Latest register, spread of the top's registers (ns)
     - 2.815, 0.344
     - 2.557, 0.136
   * - Least budget margin, ECO'd top (ns)
     - 0.453
     - 0.278 (0.334 on the base top)
   * - Static IR drop at the top, in the partition
     - 0.119%, 0.088%
     - 0.260%, 0.070%
   * - Power in the workload, top (mW)
     - 118.6
     - 122.4
   * - Starting utilization, partition and top
     - 59.2%, 51.7%
     - 59.7%, 53.2%
   * - Cells placed, partition and ECO'd top
     - 22,422, 34,640
     - 23,331, 36,413
   * - ECO: cells added, nets routed again
     - 205, 635
     - 261, 699
   * - Hold buffers, partition and top
     - 53, 639
     - 53, 703

Not kept from release 1.2: the IR drop, the least budget margin and the starting utilization,
each within its own target (README, Closed and open; ``signoff/pending``).
