Release 1.4: make signoff from a clean checkout
===============================================

Run swe_mapper-signoff-9 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh clone
of commit 0f9c36f, with ``build/`` linked to an empty folder. It built both levels of release
1.3 again, signed them off and ran the project's checks and the correlation, applied release
1.2's ECO to the top with its own sign-off and checks, and then made release 1.4's change from
that top's spare cells, with its patch check's fault run, the spare table, its sign-off, its
checks, the mask list and the check that release 1.3's ECO'd DEF is rebuilt. The partition's,
the base top's and release 1.3's ECO'd top's final DEF equal run swe_mapper-signoff-8's byte
for byte, and release 1.4's equals the development build's of record
swe_mapper_error_halt-eco-1, layout 10.

It ran 46 steps in 172 minutes, and all 46 passed::

    == partition-layout: PASS in 132 s
    == partition-signoff: PASS in 1074 s
    == top-layout: PASS in 908 s
    == top-signoff: PASS in 1253 s
    == views: PASS in 139 s
    == floorplan: PASS in 1 s
    == scan-flush: PASS in 10 s
    == four-state: PASS in 1 s
    == read-latency: PASS in 5 s
    == port-properties: PASS in 14 s
    == topmetal2: PASS in 6 s
    == antenna: PASS in 907 s
    == clock-slew: PASS in 1 s
    == level-skew: PASS in 28 s
    == flat-timing: PASS in 45 s
    == correlation: PASS in 22 s
    == eco-layout: PASS in 100 s
    == eco-signoff: PASS in 1259 s
    == eco-equivalence: PASS in 4 s
    == eco-views: PASS in 146 s
    == eco-scan-flush: PASS in 8 s
    == eco-four-state: PASS in 1 s
    == eco-read-latency: PASS in 2 s
    == eco-port-properties: PASS in 10 s
    == eco-topmetal2: PASS in 3 s
    == eco-antenna: PASS in 1036 s
    == eco-clock-slew: PASS in 2 s
    == eco-level-skew: PASS in 33 s
    == eco-flat-timing: PASS in 58 s
    == halt-layout: PASS in 94 s
    == halt-patch-fault: PASS in 3 s
    == spare-table: PASS in 1 s
    == halt-signoff: PASS in 1395 s
    == halt-equivalence: PASS in 20 s
    == halt-views: PASS in 135 s
    == halt-scan-flush: PASS in 11 s
    == halt-four-state: PASS in 2 s
    == halt-read-latency: PASS in 2 s
    == halt-port-properties: PASS in 13 s
    == halt-topmetal2: PASS in 5 s
    == halt-antenna: PASS in 959 s
    == halt-clock-slew: PASS in 2 s
    == halt-level-skew: PASS in 35 s
    == halt-flat-timing: PASS in 60 s
    == halt-masks: PASS in 201 s
    == release13-same: PASS in 0 s

The sign-offs' verdicts::

    SIGNOFF PASS swe_correlator: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS swe_mapper: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS swe_mapper_confidence_threshold: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS swe_mapper_error_halt: 31 passed; not applicable: rebuilt, faults, record

``signoff run --release`` on the same build, one configuration at a time, each with its own
``--out``::

    SIGNOFF PASS swe_correlator: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS swe_mapper: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS swe_mapper_confidence_threshold: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS swe_mapper_error_halt: 32 passed; not applicable: rebuilt, faults

Release 1.4's figures
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (ECO'd top)
     - Release 1.4
   * - Setup, slow corner
     - +0.126 ns
     - +0.070 ns
   * - Hold, fast corner
     - +0.095 ns
     - +0.094 ns
   * - Least budget margin, four placements
     - 0.278 ns
     - 0.278 ns
   * - Spread of the top's registers, latest register
     - 0.136 ns, 2.557 ns
     - 0.136 ns, 2.557 ns
   * - IR drop, power in the workload
     - 0.260%, 122.4 mW
     - 0.260%, 122.4 mW
   * - Cells added, removed, moved, resized
     - 261 added and 95 gates removed by release 1.2's ECO, none moved or resized
     - 0, 0, 0, 0
   * - Nets routed again
     - 699
     - 53
   * - Bench, all entries
     - 105 s
     - 112 s
   * - Mutants, all and in control logic
     - 29 of 30, 14 of 20
     - 29 of 30, 15 of 20

The masks that differ from release 1.3's (``halt-masks``)::

    PASS mask_diff: 6 layer(s) differ, all allowed: Metal2.drawing (10/0), Via1.drawing (19/0), Via2.drawing (29/0), Metal3.drawing (30/0), Via3.drawing (49/0), Metal4.drawing (50/0)

The worst setup path is release 1.2's read-back from ``u_ctrl.acc_addr[0]`` into
``u_regs.acc_rdata[1]`` (a 7.5 ns bound across the clock domains), whose last gate is now a
spare ``o21ai``. The bench ran over its 40 s target, as listed in ``signoff/pending``.

A clean-clone dry run of CI on commit 0f9c36f, with an empty home and a bare path, passed its 9
steps in 22 minutes beside this run. Not run: layer density and a second placement seed.
