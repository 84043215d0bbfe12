Power, area and repair buffers of release 1.4
=============================================

This record breaks down the workload power and the cell area of release 1.4, the baseline of the
next base layout, by the origin of each cell. It reads the build folder of run
swe_mapper-signoff-9 (``make signoff`` of commit 0f9c36f) and changes nothing in it. The
partition is described once, from ``swe_correlator/final/swe_correlator.def`` and its sign-off in
``swe_correlator/signoff``. The top is release 1.4's released top, the halt on error ECO's final
database ``eco/error_halt/final/swe_mapper.def`` with its sign-off in
``eco/error_halt/signoff``, and the base top ``swe_mapper/final/swe_mapper.def`` is read only to
tell the ECOs' cells apart. Power is each instance's total in the sign-off's workload power run
(``signoff/power/instances.tsv``, typical corner), and area is the LEF size of each cell.

The tables come from ``scripts/breakdown.py``::

    python3 scripts/breakdown.py --build <build of run swe_mapper-signoff-9> --out <folder>

It writes each table as CSV and all of them as ``breakdown.rst``, and stops with an error if the
groups do not add up to the sign-off's ``power_mw`` or ``cell_area_um2``. Both add up exactly.

How cells are sorted
--------------------

A cell's origin is read from the name that the flow gives it. Spare cells are ``spare_*`` and
their tie cells ``spare_*_tielo_*`` and ``spare_*_tiehi_*`` (``flow/common/spare_cells.tcl``).
The designed trunk is ``clk_trunk_*``, ``clk_tap_*`` and ``clk_gates_*``
(``flow/swe_mapper/clock_trunk.tcl``), the balance buffers of the routed repair are ``clk_pad_*``
(``flow/swe_mapper/clock_branches.tcl``) and the tree builder's cells are ``clkbuf_*``. The scan
enable tree is ``scan_en_l*_buf*`` and the port buffers ``input*``, ``output*`` and
``*_port_buf*``. Repair cells are ``rebuffer*`` and ``split*`` (setup), ``remap*`` (logic that
the setup repair rebuilt), ``wire*`` and ``max_length*`` (long wire), ``load_slew*`` (slew),
``max_cap*`` (capacitance), ``fanout*`` and ``hold*``. Diodes are ``ANTENNA_u_corr*`` at the
partitions' pins, ``ANTENNA_gate_*`` beside the top gates that partitions drive
(``flow/swe_mapper/partition_diodes.tcl``) and ``ANTENNA_<n>`` from the router's repair. Every
other tie cell is a tie, every other flip-flop a register of synthesis, every ``sg13g2_slgcp_1``
a clock gate of the RTL, and the rest logic of synthesis.

On the released top the ECOs' cells form a group of their own: the 261 cells that are not in the
base top (253 ``eco_conf_*`` gates and buffers and the 8 ``u_regs.conf_min`` registers of release
1.2's ECO) and the 18 spares that release 1.4's ECO used (``eco/error_halt/eco_cells.txt``).
Release 1.2's ECO removed 95 gates of the base top.

Workload power by group
-----------------------

The partition's groups add up to its ``power_mw`` of 23.553 mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
     - %
   * - clock network
     - 1439
     - 5.228
     - 22.20
   * - registers
     - 4446
     - 15.247
     - 64.73
   * - combinational logic from synthesis
     - 13042
     - 2.073
     - 8.80
   * - timing repair, rebuffer
     - 1807
     - 0.611
     - 2.59
   * - timing repair, logic rebuilt
     - 524
     - 0.169
     - 0.72
   * - slew repair
     - 6
     - 0.000
     - 0.00
   * - fanout repair
     - 261
     - 0.071
     - 0.30
   * - hold buffers
     - 53
     - 0.008
     - 0.03
   * - scan enable tree
     - 640
     - 0.000
     - 0.00
   * - port buffers
     - 140
     - 0.009
     - 0.04
   * - spare cells
     - 264
     - 0.138
     - 0.59
   * - tie cells
     - 704
     - 0.000
     - 0.00
   * - antenna diodes
     - 5
     - 0.000
     - 0.00
   * - partition, own cells
     - 100941
     - 23.553
     - 100.00

The clock network is the tree (1,414 cells, 5.151 mW) and the 25 clock gates (0.077 mW). The
spare cells' power is their 24 flip-flops on the clock.

At the top the sign-off counts each partition by its own sign-off's ``power_mw`` and adds the
top's own cells, SRAMs included. The top's own cells take 28.225 mW, and 28.225 + 4 x 23.553 =
122.437 mW, which is the ``power_mw`` of release 1.4's sign-off. Its ``macro_power_mw`` of 94.619
mW is the four partitions and the 16 SRAMs (0.406 mW) together.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
     - % of own
     - % of total
   * - clock network
     - 1221
     - 9.944
     - 35.23
     - 8.12
   * - registers
     - 3948
     - 15.248
     - 54.02
     - 12.45
   * - SRAMs
     - 16
     - 0.406
     - 1.44
     - 0.33
   * - combinational logic from synthesis
     - 14865
     - 0.548
     - 1.94
     - 0.45
   * - timing repair, rebuffer
     - 7764
     - 1.481
     - 5.25
     - 1.21
   * - timing repair, logic rebuilt
     - 523
     - 0.103
     - 0.36
     - 0.08
   * - long wire repair
     - 79
     - 0.016
     - 0.06
     - 0.01
   * - slew repair
     - 400
     - 0.057
     - 0.20
     - 0.05
   * - capacitance repair
     - 33
     - 0.007
     - 0.02
     - 0.01
   * - fanout repair
     - 409
     - 0.022
     - 0.08
     - 0.02
   * - hold buffers
     - 703
     - 0.012
     - 0.04
     - 0.01
   * - scan enable tree
     - 568
     - 0.000
     - 0.00
     - 0.00
   * - port buffers
     - 177
     - 0.003
     - 0.01
     - 0.00
   * - spare cells
     - 554
     - 0.293
     - 1.04
     - 0.24
   * - tie cells
     - 3954
     - 0.000
     - 0.00
     - 0.00
   * - antenna diodes
     - 936
     - 0.000
     - 0.00
     - 0.00
   * - ECO cells
     - 279
     - 0.084
     - 0.30
     - 0.07
   * - top, own cells
     - 147462
     - 28.225
     - 100.00
     - 23.05
   * - four partitions, 4 x own sign-off
     - 4
     - 94.213
     - --
     - 76.95
   * - total
     - --
     - 122.437
     - --
     - 100.00

The top's clock network is the designed trunk and taps (26 cells, 1.398 mW), the balance buffers
(136, 0.515 mW), the tree builder's cells (1,042, 7.993 mW) and 17 clock gates (0.039 mW). It
equals the sign-off's ``clock_power_mw`` (9.944 mW). A register's own clock pin power stays with
the register.

Registers by group
------------------

A group is a register's name without its indices and its synthesis suffix. A register counts as
gated when the net on its clock pin, followed back through the tree's buffers and inverters,
reaches the ``GCLK`` pin of an ``sg13g2_slgcp_1``, and as ungated when it reaches the clock
port.

In the partition, 3,238 of the 4,446 registers stand behind a gate (8.340 mW) and 1,208 take the
clock port's tree directly (6.907 mW). The 25 groups of most power, of 117:

.. list-table::
   :header-rows: 1

   * - Register group
     - Flops
     - mW
     - uW per flop
     - Clock
   * - ``u_sample_store.y_window``
     - 384
     - 2.794
     - 7.28
     - gated (1 gate)
   * - ``u_sample_store.g_x_row.g_x_word.samples``
     - 576
     - 1.839
     - 3.19
     - gated (12 gates)
   * - ``u_energy.energy_lag``
     - 448
     - 1.468
     - 3.28
     - gated (1 gate)
   * - ``u_mac_array.g_lane.u_lane.product``
     - 96
     - 0.918
     - 9.56
     - ungated
   * - ``u_mac_array.g_lane.u_lane.head``
     - 116
     - 0.698
     - 6.02
     - gated (1 gate)
   * - ``u_sample_store.g_load_word.samples``
     - 384
     - 0.507
     - 1.32
     - gated (8 gates)
   * - ``u_mac_array.g_lane.u_lane.y_operand``
     - 48
     - 0.415
     - 8.64
     - ungated
   * - ``u_peak_search.snap_lag_energy``
     - 448
     - 0.406
     - 0.91
     - gated (1 gate)
   * - ``u_sample_store.data``
     - 52
     - 0.343
     - 6.60
     - ungated
   * - ``u_mac_array.g_lane.u_lane.g_rotating.tail``
     - 348
     - 0.332
     - 0.95
     - gated (1 gate)
   * - ``u_peak_search.window_correlation``
     - 66
     - 0.301
     - 4.56
     - ungated
   * - ``u_peak_search.snap_sums``
     - 464
     - 0.289
     - 0.62
     - gated (1 gate)
   * - ``u_peak_search.window_energy``
     - 60
     - 0.265
     - 4.41
     - ungated
   * - ``u_normalize.rho``
     - 48
     - 0.220
     - 4.57
     - ungated
   * - ``u_peak_search.stage4_left``
     - 35
     - 0.180
     - 5.14
     - ungated
   * - ``u_peak_search.stage4_right``
     - 35
     - 0.174
     - 4.98
     - ungated
   * - ``u_energy.energy_total``
     - 29
     - 0.171
     - 5.90
     - ungated
   * - ``u_energy.square``
     - 23
     - 0.170
     - 7.41
     - ungated
   * - ``u_job_buffer.head_data``
     - 31
     - 0.161
     - 5.18
     - ungated
   * - ``u_job_buffer.tail_data``
     - 31
     - 0.161
     - 5.18
     - ungated
   * - ``u_peak_search.stage3_left_high``
     - 29
     - 0.151
     - 5.19
     - ungated
   * - ``u_peak_search.stage3_left_low``
     - 29
     - 0.150
     - 5.17
     - ungated
   * - ``res_data``
     - 32
     - 0.145
     - 4.54
     - ungated
   * - ``u_peak_search.stage3_right_low``
     - 29
     - 0.144
     - 4.98
     - ungated
   * - ``u_peak_search.stage3_right_high``
     - 29
     - 0.142
     - 4.90
     - ungated

At the top, 1,088 of the 3,948 registers stand behind a gate (the 1,024 read-data registers of
the banks and the divider's 64, together 0.545 mW). The other 2,860 are ungated, 2,788 on
``core_clk`` and 72 on ``ctrl_clk``, and take 14.703 mW. The 25 groups of most power, of 162:

.. list-table::
   :header-rows: 1

   * - Register group
     - Flops
     - mW
     - uW per flop
     - Clock
   * - ``u_regress.g_result.u_results.entries``
     - 672
     - 3.278
     - 4.88
     - ungated
   * - ``u_xbar.rd_data``
     - 256
     - 1.773
     - 6.93
     - ungated
   * - ``u_dispatch.entry_row``
     - 112
     - 0.558
     - 4.98
     - ungated
   * - ``u_regress.u_sums.store_delay``
     - 96
     - 0.447
     - 4.66
     - ungated
   * - ``u_dispatch.entry_line``
     - 96
     - 0.438
     - 4.56
     - ungated
   * - ``u_xbar.g_channel.u_select.g_port.g_bank.g_select.selected``
     - 64
     - 0.378
     - 5.91
     - ungated
   * - ``u_regress.u_divider.term``
     - 64
     - 0.377
     - 5.88
     - ungated
   * - ``u_dispatch.job_energy_min``
     - 64
     - 0.367
     - 5.74
     - ungated
   * - ``u_writer.u_skid.tail_data``
     - 72
     - 0.365
     - 5.06
     - ungated
   * - ``u_writer.u_skid.head_data``
     - 72
     - 0.357
     - 4.95
     - ungated
   * - ``u_dispatch.slot_count``
     - 64
     - 0.333
     - 5.20
     - ungated
   * - ``u_writer.wr_data``
     - 64
     - 0.326
     - 5.09
     - ungated
   * - ``u_regress.u_sums.store_weight``
     - 64
     - 0.318
     - 4.96
     - ungated
   * - ``u_xbar.g_port.u_request.head_data``
     - 48
     - 0.232
     - 4.82
     - ungated
   * - ``u_xbar.g_port.u_request.tail_data``
     - 48
     - 0.231
     - 4.81
     - ungated
   * - ``u_regress.vn``
     - 44
     - 0.198
     - 4.49
     - ungated
   * - ``u_regs.end_lag_count``
     - 32
     - 0.184
     - 5.76
     - ungated
   * - ``u_regs.acc_rdata``
     - 32
     - 0.184
     - 5.75
     - ungated
   * - ``u_xbar.g_bank.u_arbiter.last_port``
     - 32
     - 0.172
     - 5.38
     - ungated
   * - ``u_regs.pixel_count``
     - 32
     - 0.172
     - 5.37
     - ungated
   * - ``u_regs.stall_count``
     - 32
     - 0.171
     - 5.34
     - ungated
   * - ``u_regress.out_data``
     - 32
     - 0.162
     - 5.06
     - ungated
   * - ``u_regress.nb_magnitude``
     - 35
     - 0.160
     - 4.59
     - ungated
   * - ``u_regress.u_divider.accumulator``
     - 64
     - 0.151
     - 2.36
     - gated (1 gate)
   * - ``u_regress.u_sums.sum_t2``
     - 33
     - 0.151
     - 4.57
     - ungated

Cells by origin
---------------

The scan swap is the area of each register's scan flop less that of the plain flop which the
synthesis netlist (``swe_correlator/synth/swe_correlator.v``, ``swe_mapper/synth/swe_mapper.v``)
has under the same name. Every register was found there. The flops row holds the plain flops'
area and any later resizing. Fill (``sg13g2_fill_1`` and ``_2``, no decap) is left out of the
sign-off's ``cell_area_um2``, as are the macros, and with fill left out the rows add up to it
exactly.

Partition:

.. list-table::
   :header-rows: 1

   * - Origin
     - Cells
     - Area (um²)
   * - synthesis, logic
     - 13042
     - 122,871.2
   * - synthesis, flops (plain flop area)
     - 4446
     - 217,882.2
   * - synthesis, clock gates
     - 25
     - 771.1
   * - scan, flop swap (scan flop less plain flop)
     - 4446
     - 64,534.6
   * - scan, enable tree
     - 640
     - 6,247.0
   * - clock, tree
     - 1414
     - 15,531.3
   * - repair, slew
     - 6
     - 68.9
   * - repair, fanout
     - 261
     - 1,937.8
   * - repair, timing rebuffer
     - 1807
     - 12,359.7
   * - repair, timing logic rebuilt
     - 524
     - 5,296.2
   * - hold
     - 53
     - 422.8
   * - spare
     - 264
     - 3,701.4
   * - tie
     - 704
     - 5,109.4
   * - antenna
     - 5
     - 27.2
   * - port buffers
     - 140
     - 1,030.6
   * - total, standard cells without fill
     - 23331
     - 457,791.3
   * - sign-off cell_area_um2
     - --
     - 457,791.3
   * - difference
     - --
     - -0.000
   * - fill (not in the total)
     - 77610
     - 271,575.8

Top, own cells:

.. list-table::
   :header-rows: 1

   * - Origin
     - Cells
     - Area (um²)
   * - synthesis, logic
     - 14865
     - 141,650.2
   * - synthesis, flops (plain flop area)
     - 3948
     - 193,957.5
   * - synthesis, clock gates
     - 17
     - 524.4
   * - scan, flop swap (scan flop less plain flop)
     - 3948
     - 57,306.0
   * - scan, enable tree
     - 568
     - 5,539.4
   * - clock, trunk and taps
     - 26
     - 1,179.4
   * - clock, balance buffers
     - 136
     - 1,233.8
   * - clock, tree
     - 1042
     - 17,931.7
   * - repair, long wire
     - 79
     - 606.0
   * - repair, slew
     - 400
     - 4,623.1
   * - repair, capacitance
     - 33
     - 248.6
   * - repair, fanout
     - 409
     - 3,226.0
   * - repair, timing rebuffer
     - 7764
     - 59,423.4
   * - repair, timing logic rebuilt
     - 523
     - 5,236.4
   * - hold
     - 703
     - 6,499.2
   * - spare
     - 554
     - 7,803.7
   * - tie
     - 3954
     - 28,696.6
   * - antenna
     - 936
     - 5,094.8
   * - port buffers
     - 177
     - 1,335.4
   * - ECO
     - 279
     - 3,770.3
   * - total, standard cells without fill
     - 36413
     - 545,885.8
   * - sign-off cell_area_um2
     - --
     - 545,885.8
   * - difference
     - --
     - -0.000
   * - fill (not in the total)
     - 111029
     - 388,715.2
   * - SRAM macros (not in the total)
     - 16
     - 1,490,888.6
   * - partition macros (not in the total)
     - 4
     - 2,979,099.6

What the tie cells drive, in the partition:

.. list-table::
   :header-rows: 1

   * - Tie
     - Drives
     - Cells
     - Pins
   * - tiehi
     - flop D pins
     - 0
     - 1
   * - tiehi
     - flop reset pins
     - 605
     - 4302
   * - tiehi
     - spare cell inputs
     - 24
     - 24
   * - tielo
     - flop D pins
     - 3
     - 10
   * - tielo
     - spare cell inputs
     - 72
     - 576

and at the top:

.. list-table::
   :header-rows: 1

   * - Tie
     - Drives
     - Cells
     - Pins
   * - tiehi
     - SRAM pins
     - 1040
     - 1040
   * - tiehi
     - flop D pins
     - 0
     - 2
   * - tiehi
     - flop reset pins
     - 450
     - 2991
   * - tiehi
     - nothing
     - 1
     - 0
   * - tiehi
     - spare cell inputs
     - 51
     - 51
   * - tielo
     - ECO cell inputs
     - 0
     - 2
   * - tielo
     - SRAM pins
     - 2256
     - 2256
   * - tielo
     - nothing
     - 1
     - 0
   * - tielo
     - spare cell inputs
     - 155
     - 1210

Each SRAM has one tie cell for each tied pin, 206 per SRAM. The post-floorplan step
``flow/swe_mapper/share_ties.tcl`` left 1,264 of them, but the placement's repair added 2,032
back::

    share ties: 1264 tie cells drive the SRAMs' tied pins, 2032 removed
    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 2032, moved 0, removed 16 buffers behind them.

Registers without a reset take their ``RESET_B`` from a tie-high cell, because every flip-flop
that synthesis may use has a reset. The two spare tie cells that drive nothing are those whose
pins release 1.4's ECO took over.

Repair buffers at the top
-------------------------

A tree is a driver of synthesis (or a port, an SRAM or a partition pin) and every repair buffer
below it, found by following repair buffers from the driver to the first cell that is not one.
Hold buffers inside a tree are passed through and not counted. The distance is the Manhattan
distance from the driver's pin to the farthest load's pin in the DEF. The 8,685 repair buffers
(setup, slew, capacitance, long wire and fanout) stand in 3,972 trees.

The unit of a tree is the unit in the driver's name. A gate of synthesis has no unit in its
name, so it takes the unit of the registers that its output reaches first, which the design's
registered boundaries make the unit it belongs to. A tree whose loads are mostly reset pins is
counted as reset.

The 30 nets with the most repair buffers:

.. list-table::
   :header-rows: 1

   * - #
     - Net
     - Driver cell
     - Unit
     - Repair buffers
     - Loads
     - Main load pins
     - Distance (mm)
   * - 1
     - ``_03467_``
     - mux2_2
     - reset
     - 324
     - 927
     - RESET_B 927
     - 2.99
   * - 2
     - ``_02368_``
     - or2_1
     - u_writer
     - 29
     - 164
     - B2 61 A1 43
     - 0.65
   * - 3
     - ``u_xbar.g_channel[1].u_select.g_port[2].g_bank[3].g_select.selected``
     - sdfrbpq_1
     - u_xbar
     - 27
     - 65
     - A1 45 B2 13
     - 1.07
   * - 4
     - ``u_writer.wr_data[14]``
     - sdfrbpq_1
     - u_writer
     - 26
     - 18
     - A_DIN[14] 16 A1 1
     - 2.37
   * - 5
     - ``u_writer.wr_data[27]``
     - sdfrbpq_1
     - u_writer
     - 26
     - 18
     - A_DIN[27] 16 B1 1
     - 2.18
   * - 6
     - ``u_writer.wr_data[31]``
     - sdfrbpq_1
     - u_writer
     - 26
     - 18
     - A_DIN[31] 16 B1 1
     - 2.09
   * - 7
     - ``u_writer.wr_data[41]``
     - sdfrbpq_1
     - u_writer
     - 26
     - 18
     - A_DIN[41] 16 SCD 1
     - 1.96
   * - 8
     - ``u_writer.wr_data[51]``
     - sdfrbpq_1
     - u_writer
     - 26
     - 18
     - A_DIN[51] 16 A1 1
     - 1.94
   * - 9
     - ``_08484_``
     - and2_1
     - u_writer
     - 26
     - 144
     - B2 72 A1 67
     - 0.63
   * - 10
     - ``u_writer.wr_data[6]``
     - sdfrbpq_1
     - u_writer
     - 25
     - 18
     - A_DIN[6] 16 B1 1
     - 1.87
   * - 11
     - ``_03409_``
     - inv_1
     - u_regress
     - 25
     - 94
     - A2 34 B2 27
     - 0.35
   * - 12
     - ``u_writer.wr_data[18]``
     - sdfrbpq_1
     - u_writer
     - 24
     - 18
     - A_DIN[18] 16 SCD 1
     - 2.30
   * - 13
     - ``u_writer.wr_data[19]``
     - sdfrbpq_1
     - u_writer
     - 24
     - 18
     - A_DIN[19] 16 SCD 1
     - 2.26
   * - 14
     - ``u_writer.wr_data[36]``
     - sdfrbpq_1
     - u_writer
     - 24
     - 18
     - A_DIN[36] 16 A1 1
     - 2.07
   * - 15
     - ``u_writer.wr_data[46]``
     - sdfrbpq_1
     - u_writer
     - 24
     - 18
     - A_DIN[46] 16 SCD 1
     - 1.86
   * - 16
     - ``u_writer.wr_data[56]``
     - sdfrbpq_1
     - u_writer
     - 24
     - 18
     - A_DIN[56] 16 A1 1
     - 1.84
   * - 17
     - ``u_writer.wr_data[15]``
     - sdfrbpq_1
     - u_writer
     - 24
     - 18
     - A_DIN[15] 16 SCD 1
     - 1.82
   * - 18
     - ``u_writer.wr_data[22]``
     - sdfrbpq_1
     - u_writer
     - 23
     - 18
     - A_DIN[22] 16 SCD 1
     - 2.36
   * - 19
     - ``u_writer.wr_data[4]``
     - sdfrbpq_1
     - u_writer
     - 23
     - 18
     - A_DIN[4] 16 B1 1
     - 2.35
   * - 20
     - ``u_writer.wr_data[9]``
     - sdfrbpq_1
     - u_writer
     - 23
     - 18
     - A_DIN[9] 16 B1 1
     - 2.30
   * - 21
     - ``u_writer.wr_data[12]``
     - sdfrbpq_1
     - u_writer
     - 23
     - 18
     - A_DIN[12] 16 B1 1
     - 2.29
   * - 22
     - ``u_writer.wr_data[21]``
     - sdfrbpq_1
     - u_writer
     - 23
     - 18
     - A_DIN[21] 16 SCD 1
     - 2.29
   * - 23
     - ``u_writer.wr_data[35]``
     - sdfrbpq_1
     - u_writer
     - 23
     - 18
     - A_DIN[35] 16 A1 1
     - 2.11
   * - 24
     - ``u_writer.wr_data[34]``
     - sdfrbpq_1
     - u_writer
     - 23
     - 18
     - A_DIN[34] 16 SCD 1
     - 2.06
   * - 25
     - ``u_writer.wr_data[33]``
     - sdfrbpq_1
     - u_writer
     - 23
     - 18
     - A_DIN[33] 16 B1 1
     - 2.06
   * - 26
     - ``u_writer.wr_data[45]``
     - sdfrbpq_1
     - u_writer
     - 23
     - 18
     - A_DIN[45] 16 SCD 1
     - 2.03
   * - 27
     - ``u_writer.wr_data[5]``
     - sdfrbpq_1
     - u_writer
     - 23
     - 18
     - A_DIN[5] 16 SCD 1
     - 1.99
   * - 28
     - ``u_writer.wr_data[37]``
     - sdfrbpq_1
     - u_writer
     - 23
     - 18
     - A_DIN[37] 16 B1 1
     - 1.98
   * - 29
     - ``u_writer.wr_data[40]``
     - sdfrbpq_1
     - u_writer
     - 23
     - 18
     - A_DIN[40] 16 SCD 1
     - 1.93
   * - 30
     - ``u_writer.wr_data[57]``
     - sdfrbpq_1
     - u_writer
     - 23
     - 18
     - A_DIN[57] 16 A1 1
     - 1.92

Net 1 is the core reset into 927 ``RESET_B`` pins, driven by a ``mux2_2``. Nets 2 and 9 are
select terms in the writer's logic that fan out to 164 and 144 gate inputs. The write data bus
``u_writer.wr_data`` takes each bit to the ``A_DIN`` pins of all 16 SRAMs, up to 2.45 mm, and
fills most of the rest of the list.

By signal (indices and bank numbers removed), the 12 largest:

.. list-table::
   :header-rows: 1

   * - Signal
     - Nets
     - Buffers
     - Buffer power (mW)
     - Largest distance (mm)
   * - ``u_writer.wr_data``
     - 64
     - 1421
     - 0.121
     - 2.45
   * - ``u_store.u_bank*.u_sram A_DOUT``
     - 1024
     - 1056
     - 0.025
     - 0.43
   * - gates of u_regress
     - 390
     - 1021
     - 0.064
     - 2.56
   * - ``u_xbar.channel_data``
     - 738
     - 1009
     - 0.744
     - 2.31
   * - ``u_xbar.g_channel.u_select.g_port.g_bank.g_select.selected``
     - 64
     - 891
     - 0.060
     - 1.36
   * - ``u_store.u_bank*.dout``
     - 724
     - 730
     - 0.213
     - 1.55
   * - gates of u_store
     - 206
     - 374
     - 0.023
     - 1.97
   * - gates of reset
     - 3
     - 339
     - 0.000
     - 2.99
   * - ``u_corr* outputs``
     - 84
     - 260
     - 0.006
     - 5.35
   * - gates of u_xbar
     - 140
     - 230
     - 0.115
     - 2.24
   * - ``u_xbar.g_port.u_request.head_data``
     - 45
     - 181
     - 0.044
     - 2.12
   * - gates of u_dispatch
     - 67
     - 164
     - 0.001
     - 1.71

The crossbar's channel selects show up twice: the select registers
``u_xbar.g_channel[*].u_select...selected`` (64 nets, 891 buffers) and the channel data that
their gates drive toward the port columns, ``u_xbar.channel_data`` (738 nets, 1,009 buffers,
0.744 mW, the most power of any signal). Every SRAM read-data pin has one buffer (1,024 nets,
1,056 buffers) within 0.43 mm, which the capacitance limit of the SRAMs' outputs asks for.

By unit, with the trees whose original driver has a drive of 1:

.. list-table::
   :header-rows: 1

   * - Unit
     - Nets
     - Buffers
     - Median distance (mm)
     - Largest (mm)
     - Nets over 1 mm
     - Drive-1 drivers
   * - u_xbar
     - 1063
     - 2420
     - 1.40
     - 2.31
     - 780
     - 993
   * - u_store
     - 1954
     - 2160
     - 0.09
     - 1.97
     - 320
     - 906
   * - u_writer
     - 94
     - 1582
     - 1.90
     - 2.45
     - 74
     - 90
   * - u_regress
     - 538
     - 1350
     - 0.34
     - 2.56
     - 73
     - 391
   * - reset
     - 3
     - 339
     - 1.90
     - 2.99
     - 2
     - 1
   * - u_dispatch
     - 146
     - 337
     - 0.85
     - 1.75
     - 48
     - 140
   * - u_corr3
     - 36
     - 124
     - 1.39
     - 5.35
     - 27
     - 0
   * - u_corr0
     - 34
     - 109
     - 2.35
     - 2.56
     - 33
     - 0
   * - ports
     - 42
     - 103
     - 1.66
     - 5.25
     - 42
     - 2
   * - u_regs
     - 31
     - 77
     - 2.60
     - 2.78
     - 16
     - 30
   * - u_ctrl
     - 13
     - 39
     - 1.52
     - 1.57
     - 8
     - 13
   * - u_corr1
     - 12
     - 17
     - 0.24
     - 1.89
     - 2
     - 0
   * - u_corr2
     - 4
     - 16
     - 4.62
     - 4.64
     - 4
     - 0
   * - u_core_rst_sync
     - 1
     - 10
     - 0.50
     - 0.50
     - 0
     - 0
   * - u_ctrl_rst_sync
     - 1
     - 2
     - 0.08
     - 0.08
     - 0
     - 1

By distance:

.. list-table::
   :header-rows: 1

   * - Driver to farthest load
     - Nets
     - Buffers
     - Drive-1 drivers
   * - 0.00 to 0.25 mm
     - 1364
     - 1753
     - 283
   * - 0.25 to 0.50 mm
     - 293
     - 769
     - 224
   * - 0.50 to 1.00 mm
     - 886
     - 1576
     - 813
   * - 1.00 to 2.00 mm
     - 1246
     - 3056
     - 1099
   * - over 2.00 mm
     - 183
     - 1531
     - 148

Of the 1,429 trees that reach over 1 mm, 1,247 start at a drive-1 cell, mostly ``sdfrbpq_1``
registers and ``nand3_1`` select gates.

Hold buffers at the top
-----------------------

The 703 hold buffers by the unit of the endpoint that they delay (followed through other hold
and repair buffers):

.. list-table::
   :header-rows: 1

   * - Endpoint unit
     - Hold buffers
   * - u_store
     - 275
   * - u_regress
     - 241
   * - u_writer
     - 104
   * - ports
     - 59
   * - u_dispatch
     - 21
   * - unknown
     - 3

Of the 275 in u_store, 221 delay SRAM inputs (208 on ``A_DIN``, 13 on the address), for which
the flow keeps 0.1 ns of hold in hand, and 51 the scan data inputs of the banks' read-data
registers. The three in the last row feed no register within twelve levels of logic.

Where power and area can be recovered
-------------------------------------

- The top's registers take 15.248 mW, 12.5% of the total, and 14.703 mW of it is in the 2,860
  ungated registers at about 5 uW each, against 0.5 uW on average for a gated one. The
  largest ungated groups are the regression's result entries (672 flops, 3.278 mW), the
  crossbar's port data registers ``u_xbar.rd_data`` (256, 1.773 mW), the dispatcher's entries
  (208, 0.996 mW) and the writer's skid buffer (144, 0.722 mW).
- In the partition, 1,208 ungated registers take 6.907 mW, with the lanes' ``product`` (96,
  9.56 uW each) and ``y_operand`` (48, 8.64 uW) at the top of the list. The gated
  ``u_sample_store.y_window`` still takes 7.28 uW per flop, so its gate is open for most of the
  workload.
- The spare flip-flops stay on the clock: 52 at the top and 24 in each partition, 0.293 +
  4 x 0.138 = 0.845 mW with their gates.
- Setup repair at the top is 7,764 rebuffers, 59,423 um² (10.9% of the top's cell area) and
  1.481 mW. The write data bus (1,421 buffers), the channel data and selects (1,900) and the
  SRAM read data (1,056) take 4,377 of the 8,685 repair buffers.
- The SRAMs' tied pins take 3,296 tie cells (23,921 um²). The 2,032 that the placement's repair
  added back after the post-floorplan sharing are 14,747 um².
- The scan swap costs 57,306 um² at the top and 64,535 um² in each partition, and the tie cells
  on registers' reset pins 3,266 um² at the top and 4,391 um² in each partition.

Fault run and what was not checked
----------------------------------

Given a copy of the partition's DEF without its COMPONENTS section, the script stops::

    python3 scripts/breakdown.py --build <build> --partition-def fault_no_components.def --out fault_tables
    breakdown: fault_no_components.def has no COMPONENTS section
    (exit 1)

The units of synthesis gates are inferred from the registers they reach, not read from a
hierarchy, because the synthesis netlist is flat. The SRAMs' power is what their timing views
give in the workload (0.406 mW for 16). Repair trees inside the partition were not broken down,
and the register groups merge every index, so a group such as
``u_sample_store.g_x_row.g_x_word.samples`` covers several gates.
