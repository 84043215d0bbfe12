Release 1.7: make signoff from a clean checkout
===============================================

Run swe_mapper-signoff-12 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh clone
of commit 2d70454, with ``build/`` linked to an empty folder. It built the partition from
release 1.6's RTL and flow, and the top from the same RTL with the held core reset line of
record swe_mapper-reset-1, through both repair stages. It signed each level off with the locked
bench that follows the interface document's Resets, and ran every check of the project's own
with its fault run, the correlation, the spare table, the halt cases, the core reset bench,
the bound checks and the check of the released RTL.

It ran 22 steps in 148 minutes, and 21 of them passed::

    == partition-layout: PASS in 165 s
    == partition-signoff: PASS in 2498 s
    == top-layout: PASS in 1253 s
    == top-signoff: PASS in 2235 s
    == views: PASS in 199 s
    == floorplan: PASS in 1 s
    == scan-flush: PASS in 13 s
    == four-state: PASS in 2 s
    == read-latency: PASS in 6 s
    == port-properties: FAIL in 18 s
    == topmetal2: PASS in 6 s
    == antenna: PASS in 1583 s
    == clock-slew: PASS in 2 s
    == level-skew: PASS in 45 s
    == flat-timing: PASS in 71 s
    == correlation: PASS in 31 s
    == spare-table: PASS in 2 s
    == halt-cases: PASS in 397 s
    == core-reset-ack: PASS in 45 s
    == clock-gates: PASS in 97 s
    == design-checks: PASS in 191 s
    == rtl-release: PASS in 1 s

    failed steps: port-properties
    21 passed, 1 failed

A step passes when its commands end with exit 0, so the sign-off steps pass with SIGNOFF OPEN.
The port properties' fault run failed for the wrong reason: its fault for ``ack_needs_core``
raised ``reg_ack`` one ``ctrl_clk`` cycle after ``core_rst_n`` fell, which the locked property
now allows::

    FAIL ack_needs_core: no failure of its own, see build/properties_fault/ack_needs_core.log
    14 passed, 1 failed

Commit ea5c249 moves the fault to the third edge after the fall (b383b1e mends its comment).
Run on the same build at commit 098c0db, ``make check-properties`` passed with ``15 passed, 0
failed``. A clean-clone CI dry run of
2d70454 had shown the same failure first, and one of commit 098c0db passed all ten steps.

The sign-offs' verdicts::

    SIGNOFF OPEN swe_correlator (not signed off): 27 passed; open: goals; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF OPEN swe_mapper (not signed off): 27 passed; open: mutants, levels, goals; not applicable: frozen, rebuilt, faults, record

Everything that fails is on the pending list. The bench passes all twelve entries at both
levels, ``resets_min`` among them, and so do coverage and the gate simulation (24 of 24 items
at each level). The partition's mutants pass both bars. The top's draw catches 28 of 30 and 13
of 20 in control logic against 14, with the seven control survivors that the verification plan
(Mutants) explains::

    OPEN  mutants      1 of 2 items passed, 1598 s
            fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)

Both cell area goals are missed, and the top's levels check reads the partition's verdict.
The last repair stage found nothing to change::

    top: sign-off timing before fix pass 1
    PASS  electrical   19 of 19 items passed, 76 s
    PASS  slack        45 of 45 items passed, 76 s
    eco fix list: 0 cells on setup paths under the margin, 0 pins over a limit, 0 register inputs under the hold margin
    top: the sign-off's slack check passes after 1 fix passes

The partition's final DEF and budget views equal those of run swe_mapper-signoff-11, and the
top's final DEF equals that of development layout 5 of record swe_mapper-reset-1 byte for byte.

Release 1.7's figures
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (run swe_mapper-signoff-11)
     - Release 1.7
   * - Partition setup and hold
     - +0.729 ns, +0.078 ns
     - +0.729 ns, +0.078 ns
   * - Top setup and hold
     - +0.111 ns, +0.069 ns
     - +0.209 ns, +0.095 ns
   * - Flat timing, scan shift at the slow corner
     - -1.142 ns (``core_rst_n`` into ``u_corr3``)
     - +0.747 ns (the control port's held words into the register file); ``core_rst_n``
       through the bypass +2.372 ns at worst
   * - Flat timing, functional mode at the slow corner
     - +0.111 ns
     - +0.211 ns
   * - Partition cell area (goal at most 435,000 um²)
     - 441,877 um²
     - 441,877 um²
   * - Top cell area (goal at most 491,000 um²)
     - 543,084 um²
     - 537,766 um²
   * - Top power in the workload, four partitions included (goal at most 110.0 mW)
     - 100.778 mW
     - 101.098 mW
   * - Hold buffers at the top (target 639)
     - 1,947
     - 1,638
   * - Least budget margin, four placements (target 0.453 ns)
     - 0.619 ns at ``u_corr2/scan_out[0]``
     - 0.769 ns at ``u_corr1/res_valid``
   * - Top's static IR drop (target 0.13%), partition's
     - 0.221% on VDD (0.213% on VSS), 0.070% on VSS
     - 0.226% on VDD (0.178% on VSS), 0.070% on VSS
   * - Spread of the top's registers, latest register, slow corner
     - 0.132 ns, 2.681 ns
     - 0.146 ns, 2.614 ns
   * - Cells as placed, partition and top
     - 21,491 and 35,233
     - 21,491 and 34,349
   * - Bench, partition and top
     - 11 of 12 in 170 s, 11 of 12 in 168 s
     - 12 of 12 in 169 s, 12 of 12 in 216 s
   * - Coverage, lines and branches, partition and top
     - stand-in only
     - 100% and 100% at both levels
   * - Mutants, all and in control logic, partition and top
     - stand-in only
     - 26 of 30 and 15 of 20, 28 of 30 and 13 of 20
   * - Hand-off views against the routed top
     - within 7.9 ps (tolerance 11.5 to 16.3 ps)
     - within 7.9 ps (tolerance 11.5 to 13.5 ps)

The bench times are longer than release 1.6's because a CI dry run shared the machine during
both sign-offs.

Goals and targets
-----------------

The power goal is met. Both cell area goals are missed, the partition's by the same figure as
before and the top's by 46,766 um². Two targets of ``signoff/pending`` are missed, the top's IR
drop and its hold buffers. The top now carries 1,638 hold buffers. The tree's hold repair
placed 297, the one at global route 204 and the placement's 1, and the repair on the routed
database placed 1,135 for 39 endpoints, scan data inputs among them::

    [INFO RSZ-0046] Found 39 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |   0.024 |   0.000 | u_regress.g_result\[3\].u_results.entries\[29\]$_DFFE_PP_/SCD
        final |     137 |    1135 |            0 |    +0.2% |   0.087 |   0.000 | u_store.u_bank0.dout\[59\]$_DFF_P_/SCD
    [INFO RSZ-0032] Inserted 1135 hold buffers.

The top's IR drop is 0.226% on VDD, with the worst point again beside the clock trunk's hub::

    drop/VDD  0.22633 % (at most 1.5), 2.72 mV at _21447_ (2836.32, 650.58)
    drop/VSS  0.17817 % (at most 1.5), 2.14 mV at _23533_ (2851.05, 562.967)

Flat timing passed in both modes at both corners, and the budget check with 0.769 ns to spare
at the least::

    flat timing: shift slow setup WNS 0.747 ns (TNS 0.000), hold WNS 0.275 ns (TNS 0.000), 4 ports worse flat than budgeted
    budget check: PASS, 150 budgeted ports in 4 placements, 4 runs, least setup margin 0.769 ns at func_slow u_corr1/res_valid

The four ports worse flat than alone are the partitions' ``rst_n``, which keep +3.500, +3.687,
+2.552 and +2.372 ns flat in scan shift at the slow corner (``u_corr0`` to ``u_corr3``).

Other checks
------------

The flow's final timing and clock arrivals equal the sign-off's to the 0.1 ps printed at both
levels, both modes, slow and fast corners. The placement estimate's mean arrival error on the
100 worst setup paths is -0.019 ns in the partition and -0.552 ns at the top. The scan flush
passed the eleven chains (2,225 and 2,224 flops in each partition, 1,944, 1,943 and 74 at the
top), the four-state check found 33 control signals known after reset, every partition reads
in 6 cycles, the antenna check found no marker in the merged GDS, no TopMetal2 line is over
5 um wide and the SDC sets no clock-path slew limit. The skew checks passed at every corner:
0.162 ns across a partition's ports and 0.213 ns between the levels at worst, 0.147 ns between
an SRAM and its registers. The halt cases passed their four cases, and the dispatcher that halts one cycle late failed
``complete_map``. The core reset bench passed its sweeps with no error, and both of its fault
runs failed for their reasons (471 misses of the acknowledge at the last edge on release 1.5's
RTL, 20 early acknowledges and 10 wrong words with a control reset of 14.4 ns). The bound
checks passed, and each of their faults failed its own assertion. The released RTL check found
all 30 files equal to release 1.3's sums once the control crossing patch, the clock gate patch
and both RTL patches were taken out. The global route of the top ended with no overflow.
``signoff run --release`` was not run on this build.
