Release 1.5: make signoff from a clean checkout
===============================================

Run swe_mapper-signoff-10 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh clone
of commit 1647086, with ``build/`` linked to an empty folder. It built both levels of release 1.5
from RTL alone, the partition to GDS and the top through both repair stages, signed each level
off and ran every check of the project's own with its fault run, the correlation, the spare
table, the halt cases, the bound checks of the clock gates and of the design's intent, and the
check of the released RTL. Release 1.5 has no ECO, so the ECO, mask and release 1.3 steps of
run swe_mapper-signoff-9 are gone.

It ran 21 steps in 91 minutes, and 19 of them passed. The two that failed
are the sign-offs::

    == partition-layout: PASS in 126 s
    == partition-signoff: FAIL in 1734 s
    == top-layout: PASS in 790 s
    == top-signoff: FAIL in 1199 s
    == views: PASS in 101 s
    == floorplan: PASS in 0 s
    == scan-flush: PASS in 7 s
    == four-state: PASS in 1 s
    == read-latency: PASS in 3 s
    == port-properties: PASS in 9 s
    == topmetal2: PASS in 3 s
    == antenna: PASS in 880 s
    == clock-slew: PASS in 1 s
    == level-skew: PASS in 31 s
    == flat-timing: PASS in 46 s
    == correlation: PASS in 25 s
    == spare-table: PASS in 2 s
    == halt-cases: PASS in 254 s
    == clock-gates: PASS in 71 s
    == design-checks: PASS in 162 s
    == rtl-release: PASS in 0 s

    failed steps: partition-signoff top-signoff
    19 passed, 2 failed

The sign-offs' verdicts::

    SIGNOFF FAIL swe_correlator (not signed off): 27 passed; failed: goals; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF FAIL swe_mapper (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, rebuilt, faults, record

Each level fails on its cell area goal, and the top also on its levels check, which reads the
partition's verdict::

    FAIL  goals        1 of 2 items passed, 0 s
            fail cell_area_um2: 4.4188e+05 (at most 4.35e+05)

    FAIL  levels       0 of 1 items passed, 0 s
            fail swe_correlator: build/swe_correlator/signoff/report.json says FAIL
    FAIL  goals        3 of 4 items passed, 0 s
            fail cell_area_um2: 5.3989e+05 (at most 4.91e+05)

Every other sign-off check passed at both levels, and the top's other goals held, power
among them (100.61 mW, at most 110). ``signoff run --release`` ran afterwards on the same
build (below).

Release 1.5's figures
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run swe_mapper-signoff-9)
     - Release 1.5
   * - Partition setup and hold
     - +1.290 ns, +0.083 ns
     - +0.729 ns, +0.078 ns
   * - Top setup and hold
     - +0.070 ns, +0.094 ns
     - +0.121 ns, +0.085 ns
   * - Partition cell area (goal at most 435,000 um²)
     - 457,791 um²
     - 441,877 um²
   * - Top cell area (goal at most 491,000 um²)
     - 545,886 um²
     - 539,886 um²
   * - Top power in the workload, four partitions included (goal at most 110.0 mW)
     - 122.437 mW
     - 100.607 mW
   * - Partition power, clock network, flip-flops
     - 23.553, 5.228, 15.385 mW
     - 19.975, 3.973, 13.358 mW
   * - Top's own cells
     - 28.225 mW
     - 20.707 mW
   * - Clock gates, partition and top
     - 25 and 17
     - 36 and 68
   * - Clock tree cells, partition and top
     - --, 1,204
     - 921, 2,031
   * - Hold buffers at the top (target 639)
     - 703
     - 1,270
   * - Least budget margin, four placements (target 0.453 ns)
     - 0.278 ns at ``u_corr0/rd_req_bank[2]``
     - 0.343 ns at ``u_corr2/scan_out[1]``
   * - Top's static IR drop (target 0.13%), partition's
     - 0.260%, 0.070%
     - 0.177% on VSS (0.149% on VDD), 0.070% on VSS (re-run below)
   * - Spread of the top's registers, latest register
     - 0.136 ns, 2.557 ns
     - 0.147 ns, 2.634 ns
   * - Cells after synthesis, partition and top
     - 18,960 and 21,118
     - 18,148 and 21,016
   * - Cells as placed, partition and top
     - 23,331 and 36,413
     - 21,491 and 34,765
   * - Starting utilization, partition and top
     - 59.7%, 53.2%
     - 58.8%, 50.6%
   * - Bench, partition and top
     - 11 of 11 in 78 s, 12 of 12 in 112 s
     - 12 of 12 in 121 s, 12 of 12 in 104 s
   * - Mutants, all and in control logic, partition and top
     - 27 of 30 and 15 of 20, 29 of 30 and 15 of 20
     - 26 of 30 and 15 of 20, 28 of 30 and 14 of 20
   * - Hand-off views against the routed top
     - within 9.2 ps
     - within 7.9 ps (tolerance 11.6 to 14.0 ps)

The clock tree counts are the buffers and inverters traced from the clock port through the
final netlist, the top's being 2,012 on ``core_clk`` and 19 on ``ctrl_clk``. The top's own
cells are its ``power_mw`` less the four partitions.

Goals and targets
-----------------

The power goal is met. Both cell area goals are missed, and so are three targets of
``signoff/pending``: the least budget margin, the top's IR drop and the top's hold buffers.
Each stands in the pending list with its figure and cause.

The partition ends 6,877 um² over its goal. Its 4,449 scan flip-flops of about 64 um² take 64%
of the area, and the repair's buffers on nets over the fanout limit are already the smallest
cells (record swe_correlator-area-1). The top ends 48,886 um² over its goal. Timing-driven
placement keeps about 58,000 um² of repair buffers for the long wires of the 5.6 mm strip, and
the 51 new clock gates took tree and hold buffers back (record swe_mapper-area-1).

The hold buffers were traced by endpoint. Of the buffered register and SRAM inputs, 841 lie
behind the 68 clock gates, 599 of them in the regression's result buffers and store, and 310
behind free clocks, 170 of them SRAM inputs. The fix stage changed nothing (0 cells upsized,
0 buffers inserted).

The hub stacking did not hold. The trunk script places the hub's drive-16 cells one to a row
pair in two columns, but the legalizer put ``clk_gates_hub``, ``clk_gates_W`` and
``clk_tap_C_regression`` back on one row (y 563.22 um) at the edge of channel B's middle
keep-out, and the worst IR point lies beside them::

    drop/VDD  0.14858 % (at most 1.5), 1.78 mV at _22267_ (2843.04, 650.58)
    drop/VSS  0.17725 % (at most 1.5), 2.13 mV at _22229_ (2846.88, 562.926)

The least budget margin is at a scan output, which carries nothing in functional mode::

    budget check: PASS, 150 budgeted ports in 4 placements, 4 runs, least setup margin 0.343 ns at func_slow u_corr2/scan_out[1]

Flat timing passed in both modes at both corners, with no port that passes alone failing flat.
In shift mode at the slow corner the flat setup slack is +0.028 ns, on the recovery of
``core_rst_n`` into ``u_corr3`` under its 7.5 ns bound, against +0.943 ns at the top with the
partition's views.

Other checks
------------

The flow's final timing and clock arrivals equal the sign-off's to the 0.1 ps printed at both
levels, both modes, slow and fast corners. The placement estimate's mean error on the 100 worst
setup paths is -0.019 ns in the partition and -0.438 ns at the top. The scan flush passed the
eleven chains (2,225 and 2,224 flops in each partition, 1,943, 1,943 and 72 at the top), the
four-state check found 33 control signals known for 400 cycles, every partition reads in 6
cycles, the antenna check found no marker in the merged GDS, no TopMetal2 line is over 5 um
wide and the SDC sets no clock-path slew limit. The halt cases passed their four cases, and the
dispatcher that halts one cycle late failed ``complete_map``. The bound checks
passed two bench entries for the clock gates and four for the design's intent, and each of
their three and eight faults failed its own assertion. The released RTL check found all 30
files equal to release 1.3's sums once the clock gate patch and both RTL patches were taken
out, and its fault run failed on the changed file alone.

Sign-off of the partition with the pending list
-----------------------------------------------

The partition's sign-off was run again on the same build, in the clone with the pending list
of this release that lists its cell area goal, and without ``--record``. It ran every check
again and read the goal as open, not failed::

    OPEN  goals        1 of 2 items passed, 0 s
            fail cell_area_um2: 4.4188e+05 (at most 4.35e+05) [open: 441,877 um2 in run swe_mapper-signoff-10 against 435,000 ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN swe_correlator (not signed off): 28 passed; open: goals; not applicable: frozen, macros, rebuilt, levels, faults

Its figures equal the clean run's, and its bench took 125 s against 121 s. It gives the
partition's static IR drop, 0.070% on VSS and 0.061% on VDD, and its coverage, 100% of 514
lines and 100% of 295 branches, both of which the clean run passed without a figure in its log.
Release bars
------------

``signoff run signoff/NAME.toml --release --out build/release/NAME`` ran on the same build with
the pending list, the top's after the partition's run above. Both fail on the listed items
alone, since a release allows nothing open::

    swe_correlator: FAIL  goals   cell_area_um2 4.4188e+05 (at most 4.35e+05) [open: ...]
    SIGNOFF FAIL swe_correlator (not signed off): 28 passed; failed: goals
    swe_mapper:     FAIL  levels  build/swe_correlator/signoff/report.json says OPEN [open: ...]
                    FAIL  goals   cell_area_um2 5.3989e+05 (at most 4.91e+05) [open: ...]
    SIGNOFF FAIL swe_mapper (not signed off): 29 passed; failed: levels, goals

Not run: layer density and a second placement seed.
The re-run wrote into the clean run's own output folder, ``build/swe_correlator/signoff``, so
the partition's ``report.json`` of the clean run was not kept. The partition's figures above
come from the clean run's log and ``runs/signoff.csv``, and its IR drop and coverage from the
re-run.
