Clock gates for power, release 1.5
==================================

Release 1.5 is to bring the top's workload power, four partitions included, from 122.437 mW
(run swe_mapper-signoff-9) to at most 110.0 mW. Record swe_mapper-breakdown-1 gives the cause:
a flip-flop whose clock runs freely takes 4.4 to 5.1 uW at 133 MHz even while it holds its
value, against 0.5 to 1.3 uW behind a clock gate, and 2,860 of the top's 3,948 flip-flops
(14.70 mW) and 1,208 of each partition's 4,446 (6.91 mW) had no gate. Synthesis can't add the
gates, because the flow keeps every register under its RTL name and synthesis then leaves each
enable as a multiplexer (record swe_correlator-area-1), so the gates went into the RTL, behind
the existing clock gate wrapper, with the test enable on ``scan_en`` as before.

The change
----------

Each gate sits in front of a register group that holds its value most of the time, with the
breakdown record's line as its reason. The estimate is the group's flip-flops times about 4 uW
times the share of cycles in which the gate is shut, counted over the workload entry of the
bench (291,131 cycles) on a copy of the wrapper that counts.

.. list-table::
   :header-rows: 1

   * - Group (record swe_mapper-breakdown-1)
     - Flip-flops
     - mW before
     - Gates
     - Estimate, mW
   * - regression result buffers, ``u_regress.g_result.u_results.entries``
     - 672
     - 3.278
     - 32, one an entry
     - 2.4 (one entry of eight open on most cycles)
   * - crossbar read data, ``u_xbar.rd_data``
     - 256
     - 1.773
     - 4, one a port
     - 0.77
   * - dispatcher in-flight list, job words and slot counts
     - 396
     - 1.696
     - 6
     - 1.59
   * - regression store, ``store_delay`` and ``store_weight``
     - 160
     - 0.765
     - 8
     - 0.64
   * - writer data, ``u_writer.wr_data``
     - 64
     - 0.326
     - 1
     - 0.25
   * - partition: peak search stages, best lag and window sums
     - 417
     - 1.51 without the best lag, which the record's groups leave out
     - 5
     - 1.36
   * - partition: normalizer quotients, window energies, result word
     - 137
     - 0.671
     - 6
     - 0.48

The estimates come to about 5.6 mW at the top and 1.85 mW in each partition, 13 mW in all.

Review
------

The change was reviewed before it was applied, from the specification, the interface
document and the change alone, as the plan was (Design review, rows 39 to 48). No function
fault was found. Partition and top input pins and a partition output had reached gate
enables, and four top enables were deep; each gate now opens on registers of its own level,
with the exact load kept behind it. The gates of the peak search's stages and the crossbar's
read data are wider than their old load, so the bound checks of ``tb/clock_gate_checks.sv``
state what a shut gate must hold, and ``make clock-gate-checks-fault`` shows three faults
failing them. The sign-off's mutant check then found that the result buffers' and the store's
arrays, written one word per gated clock, read as a memory with eight write clocks, which its
prover can't model (row 49): both are packed words now. The skid buffer's gated tail, which no
instance used after rows 39 and 41, went back to release 1.4's form.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run swe_mapper-signoff-9)
     - Release 1.5 (run swe_mapper-signoff-10)
   * - Top ``power_mw``, four partitions included (goal at most 110.0)
     - 122.437
     - 100.607
   * - Partition ``power_mw``
     - 23.553
     - 19.975
   * - Partition clock network, mW
     - 5.228
     - 3.973
   * - Partition flip-flops, mW
     - 15.385
     - 13.358
   * - Top's own cells, mW
     - 28.225
     - 20.707
   * - Clock gates, partition / top
     - 25 / 17
     - 36 / 68
   * - Clock tree cells at the top
     - 1,204
     - 2,031 (2,012 on ``core_clk``, 19 on ``ctrl_clk``)

The goal is met. The top's power falls by 21.8 mW, 3.58 mW in each partition and 7.5 mW in
the top's own cells, more than the estimates of 1.85 and 5.6 mW, which count the gated
flip-flops alone. The partition's development layout of the same RTL (the partition study's run
b0, record swe_correlator-area-1) gave the same 19.975 mW, with the clock network at 3.973 mW
and the flip-flops at 13.358 mW. The top's own cells are its ``power_mw`` less the four
partitions at 19.975 mW each, the SRAMs included.

What was not run or is weak
---------------------------

- The gates that stay wider than their load (row 45) lose power that no functional test sees;
  only the power report shows a wider gate.
- No equivalence of the old and the new RTL from reset was run for the two gates of row 43;
  the bound checks stand in for it in simulation.
- The gates add to the top's clock tree (1,506 clock buffers at the clock tree stage of a
  development layout against 1,021) and to its hold buffers (record swe_mapper-area-1).
- The power figures are the sign-off's workload estimate at the typical corner, without
  glitches.
