Release 1.6: make signoff from a clean checkout
===============================================

Run swe_mapper-signoff-11 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh clone
of commit 475b9d6, with ``build/`` linked to an empty folder. It built the partition from
release 1.5's RTL and flow and the top from release 1.6's RTL (the control crossing of record
swe_mapper-crossing-1) through both repair stages, signed each level off, ran the stand-in
function checks, and ran every check of the project's own with its fault run, the
correlation, the spare table, the halt cases, the core reset bench, the bound checks and the
check of the released RTL.

It ran 23 steps in 153 minutes, and 21 of them passed::

    == partition-layout: PASS in 149 s
    == partition-signoff: PASS in 1296 s
    == top-layout: PASS in 1672 s
    == top-signoff: PASS in 1714 s
    == function-standin: PASS in 1869 s
    == views: PASS in 193 s
    == floorplan: PASS in 2 s
    == scan-flush: FAIL in 9 s
    == four-state: PASS in 2 s
    == read-latency: PASS in 6 s
    == port-properties: PASS in 15 s
    == topmetal2: PASS in 6 s
    == antenna: PASS in 1243 s
    == clock-slew: PASS in 2 s
    == level-skew: PASS in 43 s
    == flat-timing: FAIL in 40 s
    == correlation: PASS in 37 s
    == spare-table: PASS in 2 s
    == halt-cases: PASS in 428 s
    == core-reset-ack: PASS in 50 s
    == clock-gates: PASS in 122 s
    == design-checks: PASS in 195 s
    == rtl-release: PASS in 1 s

    failed steps: scan-flush flat-timing
    21 passed, 2 failed

A step passes when its commands end with exit 0, so the sign-off steps pass with SIGNOFF OPEN.
The scan flush itself passed all eleven chains, but its fault run on the top failed for the
wrong reason: the damage script swapped the scan inputs of two flip-flops and dropped the space
that ends an escaped net name, and the damaged copy did not parse::

    /work/final11/build/scan/fault/swe_mapper.v:123858: error: syntax error: expected an expression, found .
    scan flush fault: the top did not fail on chain 9 alone

Commit dd1ea50 mends the script. Run on the same build after it, ``make scan-flush
scan-flush-fault`` passed, and the damaged copy failed chain 9 alone (262 of 544 bits wrong
from bit 1, marker after 1941 shifts). The flat timing failed in shift mode (below), and
because the step chains its commands, the budget check did not run in it. ``make -k
check-budgets check-budgets-fault`` ran on the same build afterwards and passed.

The sign-offs' verdicts::

    SIGNOFF OPEN swe_correlator (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF OPEN swe_mapper (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels, goals; not applicable: frozen, rebuilt, faults, record

Everything that fails is on the pending list. At both levels the locked bench's
``resets_min`` fails, and with it coverage and mutants, which need every run to pass, and the
gate simulation of that run alone::

    OPEN  bench        15 of 16 items passed, 396 s
            fail run/test=resets_min,cases=: %Error: swe_mapper_properties.sv:77: Assertion failed in swe_mapper_tb.u_port_properties.ack_needs_core: 'assert' failed.
    OPEN  mutants      0 of 1 items passed, 594 s
            error run: with no mutant on, run test=resets_min,cases= of swe_mapper_tb does not pass on the RTL as Yosys reads it

Both cell area goals are missed, and the top's levels check reads the partition's verdict.
The top's setup slack, +0.111 ns, came from the fourth pass of the last repair stage::

    top: sign-off timing before fix pass 1
            fail setup/func/slow_1p08V_125C: -0.61345 ns (at least 0), u_dispatch.job_valid[1]$_DFFE_PP0P_/Q to u_dispatch.g_job[1].u_gate.u_cell/GATE; 18 of 9553 endpoints miss, by 3.771 ns in all
    top: sign-off timing before fix pass 2
            fail setup/func/slow_1p08V_125C: -0.23677 ns (at least 0), u_xbar.g_channel[2].u_select.g_port[3].g_bank[15].g_select.selected$_DFF_PP0_/Q to u_xbar.rd_data[198]$_DFF_P_/D; 12 of 9553 endpoints miss, by 1.695 ns in all
    top: sign-off timing before fix pass 4
            fail setup/func/slow_1p08V_125C: -0.030337 ns (at least 0), u_xbar.g_channel[0].u_select.g_port[0].g_bank[14].g_select.selected$_DFF_PP0_/Q to u_xbar.rd_data[51]$_DFF_P_/D; 1 of 9553 endpoints miss, by 0.03034 ns in all
    top: sign-off timing before fix pass 5
    PASS  slack        45 of 45 items passed, 75 s
    top: the sign-off's slack check passes after 4 fix passes

The sign-off's report names only the five worst paths, so each pass mended those. In a
development build a pass that upsized every stage of its paths had turned -0.008 ns into
-1.083 ns through a ``nor3`` whose larger loads slowed it to a 1.67 ns slew, so the passes
upsize only stages with an output slew of 0.3 ns or more, and a pass that leaves setup worse is
undone.

Release 1.6's figures
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run swe_mapper-signoff-10)
     - Release 1.6
   * - Partition setup and hold
     - +0.729 ns, +0.078 ns
     - +0.729 ns, +0.078 ns
   * - Top setup and hold
     - +0.121 ns, +0.085 ns
     - +0.111 ns, +0.069 ns
   * - Partition cell area (goal at most 435,000 um²)
     - 441,877 um²
     - 441,877 um²
   * - Top cell area (goal at most 491,000 um²)
     - 539,886 um²
     - 543,084 um²
   * - Top power in the workload, four partitions included (goal at most 110.0 mW)
     - 100.607 mW
     - 100.778 mW
   * - Partition power
     - 19.975 mW
     - 19.974 mW
   * - Clock gates, partition and top
     - 36 and 68
     - 36 and 68
   * - Hold buffers at the top (target 639)
     - 1,270
     - 1,947
   * - Least budget margin, four placements (target 0.453 ns)
     - 0.343 ns at ``u_corr2/scan_out[1]``
     - 0.619 ns at ``u_corr2/scan_out[0]``
   * - Top's static IR drop (target 0.13%), partition's
     - 0.177% on VSS (0.149% on VDD), 0.070% on VSS
     - 0.213% on VSS (0.221% on VDD), 0.070% on VSS (0.061% on VDD)
   * - Spread of the top's registers, latest register
     - 0.147 ns, 2.634 ns
     - 0.132 ns, 2.681 ns
   * - Cells after synthesis, partition and top
     - 18,148 and 21,016
     - 18,148 and 20,726 (3,961 registers at the top)
   * - Cells as placed, partition and top
     - 21,491 and 34,765
     - 21,491 and 35,233
   * - Bench, partition and top
     - 12 of 12 in 121 s, 12 of 12 in 104 s
     - 11 of 12 in 170 s, 11 of 12 in 168 s (``resets_min`` fails)
   * - Coverage, lines and branches, partition and top
     - 100% and 100% at both levels
     - stand-in: 100% and 99.7%, 99.8% and 99.7%
   * - Mutants, all and in control logic, partition and top
     - 26 of 30 and 15 of 20, 28 of 30 and 14 of 20
     - stand-in: 26 of 30 and 15 of 20, 28 of 30 and 13 of 20
   * - Hand-off views against the routed top
     - within 7.9 ps (tolerance 11.6 to 14.0 ps)
     - within 7.9 ps (tolerance 11.5 to 16.3 ps)

The bench's run times are longer than release 1.5's partly because a CI dry run of the same
commit shared the machine during both sign-offs. The stand-in's coverage misses two lines of
the regression's result step and one branch of the sample store, which ``resets_min`` reached.

Goals and targets
-----------------

The power goal is met. Both cell area goals are missed, the partition's by the same figure as
in release 1.5, and the top's by 52,084 um². Three targets of ``signoff/pending`` are missed:
the least budget margin, the top's IR drop and the top's hold buffers.

The top now carries 1,947 hold buffers, against 1,270 in release 1.5. The tree's hold repair
placed 328 and the one at global route 318. The repair on the routed database then placed
1,358 for 38 endpoints, scan data inputs among them, whose worst hold slack was already
+0.041 ns, to reach its margin of 0.08 ns (+0.085 ns after it)::

    [INFO RSZ-0046] Found 38 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |   0.041 |   0.000 | u_regress.u_divider.accumulator\[8\]$_DFF_P_/SCD
    final |      60 |    1358 |            0 |    +0.2% |   0.085 |   0.000 | u_store.u_bank12.dout\[44\]$_DFF_P_/SCD
    [INFO RSZ-0032] Inserted 1358 hold buffers.

Those buffers are about 7,300 um² of the top's excess. No layout with another hold margin was
run in this release.

The top's IR drop rose to 0.221% on VDD and 0.213% on VSS. The worst points lie beside the
clock trunk's hub again::

    drop/VDD  0.2215 % (at most 1.5), 2.66 mV at _21463_ (2872.27, 650.526)
    drop/VSS  0.21283 % (at most 1.5), 2.55 mV at _23559_ (2847.51, 562.967)

The least budget margin, 0.619 ns at a scan output, now meets its target of 0.453 ns::

    budget check: PASS, 150 budgeted ports in 4 placements, 4 runs, least setup margin 0.619 ns at func_slow u_corr2/scan_out[0]

Flat timing passed in functional mode at both corners and in shift mode at the fast corner. In
shift mode at the slow corner the recovery of ``core_rst_n`` into ``u_corr2`` and ``u_corr3``
through the partitions' test-mode bypass misses its 7.5 ns bound::

    flat timing: shift slow setup WNS -1.142 ns (TNS -37.317), hold WNS 0.284 ns (TNS 0.000), 4 ports worse flat than budgeted
    flat timing: finding u_corr2/rst_n setup, 4.296 ns alone and -1.122 ns flat
    flat timing: finding u_corr3/rst_n setup, 4.296 ns alone and -1.142 ns flat

The top's part of the path is 5.2 ns of repeaters along the strip, and the partition's reset
tree 3.1 ns. The partition's views time ``rst_n`` through its reset synchronizer, not the
bypass, so the top's own sign-off passes the same path at +1.492 ns. Release 1.5 passed it flat
by 0.028 ns. It stands in ``signoff/pending`` as ``flat_timing``, and no layout that shortens
the path was run.

Other checks
------------

The flow's final timing and clock arrivals equal the sign-off's to the 0.1 ps printed at both
levels, both modes, slow and fast corners, and the two SPEF readings of each level agree net
for net. The placement estimate's mean arrival error on the 100 worst setup paths is -0.019 ns
in the partition and -0.428 ns at the top. The scan flush passed the eleven chains (2,225 and
2,224 flops in each partition, 1,944, 1,943 and 74 at the top) after the fix above, the
four-state check found 33 control signals known after reset, every partition reads in 6
cycles, the antenna check found no marker in the merged GDS, no TopMetal2 line is over 5 um
wide and the SDC sets no clock-path slew limit. The skew checks passed at every corner: 0.175
ns across a partition's ports and 0.186 ns between the levels at worst, 0.111 ns between an
SRAM and its registers. The halt cases passed their four cases, and the dispatcher that halts
one cycle late failed ``complete_map``. The core reset bench passed its twelve sweeps with no
error, and both of its fault runs failed for their reasons (471 misses of the acknowledge at
the last edge on release 1.5's RTL, 20 early acknowledges and 10 wrong words with a control
reset of 14.4 ns). The bound checks passed, and each of their faults failed its own assertion.
The released RTL check found all 30 files equal to release 1.3's sums once the control crossing
patch, the clock gate patch and both RTL patches were taken out. The global route of the top
ended with no overflow. ``signoff run --release`` was not run on this build.
