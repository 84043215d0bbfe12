Spare cells at both levels
==========================

This run added spare cells to both levels (floorplan documents, Spare cells) and took both
from synthesis to the final DEF with ``make partition-final partition-views`` and
``make top-fix``, on 4 threads. The release 1.2 build of the same RTL, without spares, is the
reference. The partition took 65 s from the floorplan to its views, and the top 12 minutes from
synthesis through both repair stages.

Counts
------

``flow/common/spare_cells.tcl`` reported at global placement::

    spare cells: 24418 placed cells in a grid of 4 x 6 windows at 200 um
    spare cells: 24 groups, 264 spare cells (24 flops) and 96 tie cells
    spare cells: every placed cell within 199 um (Manhattan) of a group

    spare cells: 32164 placed cells in a grid of 23 x 5 windows at 250 um
    spare cells: 51 groups, 561 spare cells (51 flops) and 204 tie cells
    spare cells: every placed cell within 342 um (Manhattan) of a group

Every spare cell came through the clock tree, routing and the top's two repair stages under
its own name and cell, which was checked by comparing the names and cells of ``spare_*`` in the
placed DEF with the final DEF of each stage that writes one:

.. list-table::
   :header-rows: 1

   * - Level
     - Placed DEF
     - Final DEF
     - Repaired DEF (top-eco)
     - Fixed DEF (top-fix)
   * - ``swe_correlator``
     - 360
     - 360
     - --
     - --
   * - ``swe_mapper``
     - 765
     - 765
     - 765
     - 765

Each spare flop's clock pin ends on a leaf net of its level's tree (``clknet_leaf_*``), its
``Q`` is open, and no tie net has more than 8 loads. The tree reaches 4,470 registers in the
partition (4,446 and 24 spares) and 3,943 at the top (3,892 and 51 spares).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - With spares
   * - Partition utilization at placement (check-floorplan)
     - 59.2%
     - 59.8%
   * - Top utilization at placement (check-floorplan)
     - 51.7%
     - 52.7%
   * - Partition global-route overflow, final
     - 0
     - 0
   * - Top global-route overflow, final
     - 0
     - 0
   * - Partition wire length (um)
     - 915,925
     - 928,532
   * - Partition setup after routing, flow's timing (ns)
     - +0.772
     - +0.593
   * - Partition clock arrival, mean and spread (ns)
     - 1.177, 0.106
     - 1.223, 0.083
   * - Top mean clock arrival after the tree (ns)
     - 2.481
     - 2.672
   * - Top setup after top-fix, flow's timing (ns)
     - +0.220
     - -1.076

``make check-floorplan`` passed both levels, the new ``spare_flops`` item among them.
``make scan-flush`` passed every chain at both levels with unchanged lengths (2,223 in each
partition chain, 1,938, 1,938 and 72 at the top), and traced the 24 and 51 spare flops apart.
The equivalence of the placed partition with the RTL (CI's check) passed. The whole sign-off of the partition is given below.

``make check-skew`` passed at all three corners, with the latest register of either level at
2.697 ns against 2.80 ns (2.551 ns in release 1.2).

Sign-off
--------

The partition's whole sign-off (``signoff run signoff/swe_correlator.toml -j 4``, 39 minutes)
passed every check but the comparison with the recorded figures::

    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.73309, recorded as 0.90484 (within 0.15)
    SIGNOFF FAIL swe_correlator (not signed off): 28 passed; failed: record; not applicable: frozen, macros, rebuilt, levels, faults

Its figures otherwise stay near the record: cell area 453,241 um² (448,262), wire length
928,533 um (915,926), power 23.25 mW (22.94), hold slack 0.096 ns (0.083). The top ran with
``--only lvs,equiv,structure,electrical,slack`` (6 minutes)::

    PASS  structure    7 of 7 items passed, 10 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  electrical   19 of 19 items passed, 121 s
    FAIL  slack        42 of 45 items passed, 121 s
            fail recovery/func/slow_1p08V_125C: -1.2041 ns (at least 0), u_core_rst_sync.stage2$_DFF_PN0_/Q to u_regress.state[0]$_DFF_PP0_/RESET_B; 13 of 957 endpoints miss, by 7.141 ns in all
            fail setup/func/slow_1p08V_125C: -0.34303 ns (at least 0), u_xbar.g_channel[0].u_select.g_port[0].g_bank[1].g_select.selected$_DFF_PP0_/Q to u_xbar.rd_data[1]$_DFF_P_/D; 8 of 9477 endpoints miss, by 1.158 ns in all
            fail recovery/shift/slow_1p08V_125C: -0.2214 ns (at least 0), core_rst_n to u_regress.state[0]$_DFF_PP0_/RESET_B; 2 of 957 endpoints miss, by 0.4379 ns in all
    PASS  lvs          11 of 11 items passed, 383 s

Top timing
----------

The top's repair stages did not close timing with the spares. The sign-off inside
``make top-fix`` reported::

    PASS  electrical   19 of 19 items passed, 53 s
    FAIL  slack        42 of 45 items passed, 53 s
            fail recovery/func/slow_1p08V_125C: -1.208 ns (at least 0), u_core_rst_sync.stage2$_DFF_PN0_/Q to u_regress.state[0]$_DFF_PP0_/RESET_B; 13 of 957 endpoints miss, by 7.191 ns in all
            fail setup/func/slow_1p08V_125C: -0.63797 ns (at least 0), u_xbar.g_channel[0].u_select.g_port[0].g_bank[7].g_select.selected$_DFF_PP0_/Q to u_xbar.rd_data[3]$_DFF_P_/D; 15 of 9477 endpoints miss, by 3.953 ns in all
            fail recovery/shift/slow_1p08V_125C: -0.22529 ns (at least 0), core_rst_n to u_regress.state[0]$_DFF_PP0_/RESET_B; 2 of 957 endpoints miss, by 0.4457 ns in all

The repair after routing found no move on the core reset's path into the regression, which
repair had strung through about 40 buffers along the strip::

    eco: long wires buffered, setup -1.522 ns (-16.011 ns total), hold 0.089 ns
    eco: repaired, setup -1.522 ns (-15.672 ns total), hold 0.089 ns

Two further runs of the top, in build folders of their own and stopped after ``make top-eco``,
separated the causes:

.. list-table::
   :header-rows: 1

   * - Top run
     - Partition views
     - Top spares
     - Mean arrival after the tree (ns)
     - Setup after top-eco, repair's extraction (ns)
     - Setup after top-eco, flow's timing (ns)
   * - release 1.2
     - without spares
     - no
     - 2.481
     - +0.433
     - +0.220
   * - no top spares
     - with spares
     - no
     - 2.465
     - -0.618
     - -0.854
   * - old views
     - without spares
     - yes
     - 2.744
     - +0.256
     - -0.253
   * - this run
     - with spares
     - yes
     - 2.672
     - -1.522
     - -1.089
   * - no top spare flops
     - with spares
     - gates and ties only
     - 2.446
     - not run
     - not run

The top's own spare flops raise its tree by 0.2 to 0.26 ns, because the tree builder balances
them with the registers (without them, the gates and ties alone leave the tree as it was), and the partition's spares change its views (insertion delay about
0.1 ns later, least port slack 0.750 ns in place of 0.910 ns) enough that the top's repair ends on other paths. Neither
change alone left the top clean, and the paths that fail differ from run to run (the reset's
recovery here, the addresses of bank 7 without top spares). The spares are therefore not yet
fit for the top: its timing must be closed again with them, for example by joining the spare
flops' clock pins to the nearest leaf net after the tree is built, so that the tree builder
does not balance them.

Not run
-------

Release 1.2's ECO (``make eco-layout`` and its checks) was not run on the top with spares, and
neither were the flat timing or the budget check. The top's sign-off ran
with ``--only lvs,equiv,structure,electrical,slack``.
