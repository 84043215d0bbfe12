swe_correlator, clock tree to GDS
=================================

The placed partition of run place-3 was taken through the clock tree, routing and the GDS with
``make partition-final NUM_CORES=8``. Synthesis, the floorplan and placement ran again first,
because the make rules and ``config.mk`` had changed, and gave the same figures as place-3.
Every stage passed at its first attempt, so no setting was changed between stages.

Clock tree
----------

The tree was bounded to 150 ps of skew with leaves of at most 8 sinks. The tree builder's own
summary::

    [INFO CTS-0018]     Created 1480 clock buffers.
    [INFO CTS-0100]  Leaf buffers 1197
    [INFO CTS-0102]  Path depth 6 - 9
    [INFO CTS-0901]  Latency 1092.3 - 1169.5 ps, skew 77.2 ps, largest slew at a register 78.5 ps, wire 111038 um
    [WARNING CTS-0927] clk reaches a clock gate or divider 757.0 ps before its last register. Reports count that as skew; it passes -max_skew.

The post-tree hook read the constraints again and repaired timing. No setup path needed repair,
and 53 hold buffers were added at a hold margin of 80 ps::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 53 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 53 hold buffers.

The clock gates of the sample store sit high in the tree, so ``report_clock_skew`` reads
1.036 ns of setup skew against them. The spread at the registers is what the port budgets and
the sign-off read, 77 ps after the tree and 106 ps after extraction.

Routing
-------

Global routing cleared its overflow in two extra passes and left the tightest gcell at 96%::

    [INFO GRT-9038] Overflow of the first routes: 186 tracks on 165 gcell edges, 0 edges short of tracks.
    [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
    Total           422436        125934           29.81%             0 /  0 /  0

Repair at global route added 154 buffers for slew and capacitance and resized 312 cells, and
found no hold miss. Antenna repair fixed one net after global routing and nine after detailed
routing. Detailed routing converged in its third pass::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO DPL-0001] Placed 80456 filler instances.

Results
-------

Setup and hold are read at the slow corner by the stage timing, with the clock propagated and
the constraints read after the tree. The routed figures are the sign-off's, from extraction, at
the worst corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router DRC
     - Cell area (um²)
   * - Placement (place-3)
     - +0.891
     - 0
     - +0.283
     -
     -
     - 430,673 (59.0%)
   * - Clock tree and repair
     - +0.810
     - 0
     - +0.237
     -
     -
     - 446,952 (61.3%)
   * - Global route
     - +0.529
     - 0
     - +0.242
     - 0
     -
     - 447,547 (61.4%)
   * - Routed, sign-off
     - +0.657
     - 0
     - +0.082 (fast)
     - 0
     - 0
     - 447,547 (61.4%)

Setup lost 0.28 ns from the tree to global route and got 0.13 ns back with extraction. Each
stage took seconds (tree and repair 5 s, global route 2 s, detailed route 1.4 s), and the whole
make call about a minute with the earlier stages. The hold margin of 80 ps reached sign-off
almost whole (82 ps at the fast corner), so it should not be lowered.

Not checked here: a separate equivalence run on the routed netlist (the sign-off's own equiv
and rtl checks passed on it), and the stricter antenna deck, which matters at the top's edges
rather than inside the partition.
