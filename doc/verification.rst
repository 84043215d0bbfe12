Verification
============

swe_mapper is verified at its ports by one self-checking testbench, ``swe_mapper_tb``, that
drives the design as the displacement estimator, the scan converter and the system
controller would, and compares every output word with a bit-accurate reference model. The
bench and the model were written from the interface document and the specification's
section "Correlator arithmetic" and "Regression arithmetic", not from the RTL.

Reference model
---------------

``model/swe_model.py`` is plain Python 3 with the standard library only. It models the
datapath exactly as the specification states it: rounding to 12 bits, the sums ``C``,
``Ex``, ``Ey`` and ``Et``, the reduced values and ``isqrt``, the peak search with ties kept at
the lower lag, ``rho`` with its guard and clamp, the result-beat rules in their order, the
interpolation, the ±1 slope gating, the fit and the speed and confidence table. Around the
datapath it models what is seen at the ports: the marker checks and the ``ERRORS`` bit each
one sets, abandoned maps, the pixels that appear on ``out_data`` for a given input stream
(a row is sent once the row below is complete), ``PIXEL_COUNT``, ``END_LAG_COUNT``, and the
point from which a write of ``PITCH_RATE`` or ``ENERGY_MIN`` takes effect.

The model gives output words from input beats and register settings alone. Where timing
decides how many pixels of a map are sent, after an abandon or a core reset with pixels in
flight, it gives the range instead: the pixels certain to have been sent (from the last
point at which the bench waited for output) and the most that can be.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 model/swe_model.py beats FILE``
     - Output words for a file of beats (``MARK DATA`` in hex, one a line), with
       ``--pitch-rate`` and ``--energy-min``, and the ``ERRORS`` bits at the end
   * - ``python3 model/swe_model.py case NAME``
     - Replays a bench case and checks that its files in ``tests/cases`` agree with the model
   * - ``python3 model/swe_model.py case NAME --explain P``
     - Prints the arithmetic of pixel ``P`` of a case, offset by offset, and its fit
   * - ``python3 model/gen_cases.py [RUN ...]``
     - Regenerates the bench cases
   * - ``python3 model/check_model.py [SEED]``
     - Compares the model with a plain transcription of the specification's formulas on
       random traces, full-scale, flat and zero ones among them, and prints the widest value
       of each sum that it met

The model and an independent SystemVerilog coding of the same arithmetic agreed on every
pixel of every case before the RTL existed.

Test cases
----------

``model/gen_cases.py`` writes the input and the expected output of each stimulus-driven run
into ``tests/cases``, whose README gives the file formats. A map is stored as a short
description (a periodic pulse table, a delay slope, gain and start for each row, and hashed
noise) that the bench and the model expand into samples in the same way, so the cases take
about 330 kB in all. The pulse is a few samples wide with an amplitude of a few thousand
LSB, travels laterally at 0.3 to 3 samples per line, and carries noise of a few LSB.

The generator also confirms that the ``edges`` case contains each situation it is written
for, and stops otherwise.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Role
   * - ``swe_mapper_tb``
     - Clocks, resets, the design as ``dut``, run selection, the stimulus interpreter, the
       register and reset runs, the reset and enable checks on ``in_ready``
   * - ``beat_source``
     - Drives ``in_*`` from a map description, with random gaps on request
   * - ``pixel_sink``
     - Drives ``out_ready`` (random, with long stalls on request), checks the sender's hold
       rule, and scores every pixel against the expected words
   * - ``ctrl_master``
     - Runs four-phase accesses on the control port and checks ``reg_ack`` and ``reg_rdata``

``core_clk`` takes its period from ``+period_ns`` (7.5 ns by default), and ``ctrl_clk`` runs at
20 ns with an offset, so that no edges of the two clocks meet. The bench drives every input
0.1 ns after a falling edge and reads the design's outputs between edges. That keeps the
bench clear of the design's rising edges in an event-driven simulator and in Verilator
alike, because Verilator applies a bench process's non-blocking writes before the design's
clocked blocks of the same edge.

The scoreboard holds the expected words of each map as one segment. A map whose pixels are
all sent must arrive word for word. A map that was abandoned, or cut by a core reset, may
end early. Its certain words must arrive, and once the grace time after the error has
passed (300 core cycles, one pixel's regression time), or at once for a reset, no more of
its words may arrive than were already on ``out_*``. The next map's words follow. An extra,
missing or wrong word, a word out of order or a repeated word fails the run.

Besides the words, the bench checks on every cycle:

* ``in_ready`` and ``out_valid`` are low during ``core_rst_n``, and ``in_ready`` for two more
  cycles after its release, and ``in_ready`` is low while ``enable`` is 0,
* ``out_valid`` and ``out_data`` hold until the pixel is taken,
* ``reg_ack`` rises only with ``reg_req`` high and never while ``core_rst_n`` is low, falls
  only after ``reg_req`` falls (or with ``ctrl_rst_n``), and is low during ``ctrl_rst_n``,
* ``reg_rdata`` holds while ``reg_ack`` is high, and no output is unknown after reset.

A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` giving the number of errors and the
first one, with its time, expected and actual word. A watchdog ends a run that makes no
progress (no beat, pixel or register access) for 400,000 core cycles, or that passes
``+limit_ns`` (60 ms by default). Add ``+trace`` to print each stimulus command.

Running
-------

Every run starts from the project's root. With Verilator::

    verilator --binary --timing --timescale 1ns/1ps --top-module swe_mapper_tb \
        RTL_FILES KIT_MODELS tb/beat_source.sv tb/ctrl_master.sv tb/pixel_sink.sv \
        tb/swe_mapper_tb.sv
    obj_dir/Vswe_mapper_tb +test=workload +period_ns=7.5

``RTL_FILES`` are the files that ``design.json`` lists, and ``KIT_MODELS`` are the kit's
Verilog models of the SRAM (with its behavioural core) and of the standard cells, for the
clock gate. The runs in the simulator are described in ``tools/README.rst``. The sign-off
command runs every run of ``design.json`` in Verilator.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 30 34 22

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - 12 rows of a layered map at full rate, ``out_ready`` always high
     - Every pixel (704), ``PIXEL_COUNT``, ``END_LAG_COUNT``, ``ERRORS``, ``STATUS.busy``.
       Prints ``FIGURE cycles_per_pixel`` over pixels 128 to 639 (512 in steady state) and
       ``FIGURE lag_lanes`` from ``ID`` bits 3:0
     - throughput target, activity for power, review 1
   * - ``ready_random +seed=1``
     - 10 rows of a noisier map with random gaps on ``in_valid`` (30%), random
       ``out_ready`` (50%) with stalls of up to 4,000 cycles, and ``enable`` cleared and set
       at random
     - Every beat taken once and every pixel delivered once and in order (576), the hold
       rules, counters and ``ERRORS``
     - review 1, handshake rule, ``enable``
   * - ``two_maps``
     - A full map, then 4 rows of a different map back to back
     - Every pixel (8,384), rows 120 to 127 of the first map among them, and the second map's
       rows read from slots that the first map's last rows held
     - review 2 and 12
   * - ``abandon``
     - Beats outside a map, a map start at row 3, a wrong row with pixels in flight, a short
       row (300 beats), a long row (513 beats), an early map start with pixels in flight,
       then a map that completes its rows
     - ``ERRORS`` after each case (including ``outside_map`` for the beats discarded after an
       error), no pixel of an abandoned map after the grace time, the following map in full,
       ``END_LAG_COUNT`` in the model's range
     - marker errors, review 2
   * - ``error_after_complete``
     - A full map A, 3 rows of map B, a wrong row in B while A is still being dispatched,
       then a map start that must wait
     - Every pixel of A (8,192), none of B, ``STATUS`` busy and draining while the start
       waits, then map C in full, ``ERRORS``
     - second review case 1 (review 9)
   * - ``edges``
     - One map with ``PITCH_RATE`` 4500 and ``ENERGY_MIN`` 24: flat full-scale rows (``Et``
       needs 29 bits), 2 samples per line (8 samples at offset +4), 2.5 samples per line
       (two offsets left at lines 0 and 63), a 16-sample period at 3 samples per line, and a
       zero line
     - Every pixel (960), ``END_LAG_COUNT`` exactly
     - review 3, second review cases 2 and 3 (review 10 and 11), ``ENERGY_MIN``,
       ``PITCH_RATE``
   * - ``input_pause``
     - Rows 0 to 7, a pause of 20,000 cycles after rows 0 to 6 are out, new ``PITCH_RATE``
       and ``ENERGY_MIN`` during the pause, then rows 8 and 9
     - Nothing of row 7 before row 8 arrives, row 7 computed with row 8 (whose slot held row
       0), the new settings from row 7 on
     - second review case 4 (review 12)
   * - ``resets_mid_traffic``
     - ``core_rst_n`` for 6 cycles in mid-row with pixels in flight, then a write of
       ``enable`` and a beat in the first cycle after it. Later ``ctrl_rst_n`` for 5 cycles
       cutting a read while rows flow, with a read and a beat in the first cycle after it
     - Pixels before the core reset a prefix of the model's, none after it, the next map in
       full, register reset values, ``PITCH_RATE`` kept across ``ctrl_rst_n``, the read cut
     - resets alone in mid-traffic, review 4
   * - ``resets_min``
     - Both resets at their minimum length from power-up. Then ``ctrl_rst_n`` (4 ctrl cycles),
       ``core_rst_n`` (4 core cycles) and both together, asserted in each cycle of a write and
       of a read of ``PITCH_RATE`` (10 ctrl or 30 core cycle offsets), from random register
       values and, at random, a partial map in flight
     - Access in full or not at all, a write that the core domain had not acknowledged is
       performed after a core reset, ``reg_ack`` rules, register contents after each reset
     - minimum reset lengths, review 4
   * - ``registers``
     - Every register, unmapped addresses, each marker error, a sweep of a beat that sets
       ``ERRORS`` bit 2 against a write of 1 to it, over 64 relative cycles
     - ``ID``, reset values, read-write fields, read-only registers, unmapped addresses read 0
       and change nothing, write 1 to clear, ``STATUS.discarding``, no event after a clear
       lost
     - register map

Readings of the interface document
----------------------------------

Where the interface document leaves a choice, the bench and the model take these readings.

* A beat with ``in_mark[7] = 1`` and a row other than 0 sets ``start_row``. While a map is
  being received it would also be an early start; the bench never offers that combination,
  and the model sets both bits.
* Beats that are discarded after an error and are not map starts set ``outside_map``, as the
  list of marker errors says of "a beat after an abandoned map".
* ``early_start`` is set only when a map is being received, not by a map start while
  beats are being discarded.
* A pixel of an abandoned map may still appear within 300 core cycles after the error beat
  is taken, because one pixel can be in the regression's divider. No other pixel may.
* ``PITCH_RATE`` and ``ENERGY_MIN`` are written only when no pixel is in flight, so the model
  knows which pixels take the new value.
* After a core reset that meets an access that ``reg_ack`` had not yet acknowledged, the
  access is performed after the reset, so a write leaves the written value and a read returns
  the reset value. An access acknowledged before the reset leaves the reset value.

Results
-------

All ten runs pass on the RTL (with 4 lag lanes) in Verilator 5.046 and in the team's
four-state simulator, and so do ``ready_random``, ``resets_min``, ``registers`` and ``abandon``
with other seeds. The sign-off command's ``design`` and ``bench`` checks pass. The times below
were taken one run at a time on a shared machine, so they vary by about a fifth.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time in Verilator (s)
     - Simulated core cycles
   * - ``workload``
     - pass
     - 5.1
     - 291,000
   * - ``ready_random +seed=1``
     - pass
     - 5.4
     - 306,000
   * - ``two_maps``
     - pass
     - 73
     - 3,392,000
   * - ``abandon``
     - pass
     - 3.7
     - 149,000
   * - ``error_after_complete``
     - pass
     - 75
     - 3,368,000
   * - ``edges``
     - pass
     - 7.6
     - 395,000
   * - ``input_pause``
     - pass
     - 4.3
     - 264,000
   * - ``resets_mid_traffic``
     - pass
     - 4.5
     - 232,000
   * - ``resets_min``
     - pass
     - 3.3
     - 133,000
   * - ``registers``
     - pass
     - 0.2
     - 8,000

The workload measures 403.8 cycles per pixel with 4 lag lanes, which is 201.9 when scaled to
8 lanes, against the target of 300. The runs took 124 s together in the sign-off command's
own measurement, against the aim of 40 s. The design simulates at about 50,000 core cycles
a second, and two runs must each send a whole map (8,192 pixels, about 3.4 million cycles),
which alone takes over 110 s. The aim can't be met with the runs that the plan asks for
until the design simulates faster.

Each check of the bench was seen to fail once. With faults planted in a behavioural stand-in
of the design, these runs failed: ``workload`` (rounding to 12 bits), ``edges`` (ties kept
at the upper lag, confidence from a two-offset fit, no slope gating, end-lag flags lost,
delays not cut to 16 bits), ``abandon`` (pixels of an abandoned map sent, an early start that
keeps the old map), ``input_pause`` (a stale complete flag, a row dispatched without the row
below), ``resets_mid_traffic`` (``PITCH_RATE`` not reset), ``resets_min`` (``reg_ack`` rising
during ``core_rst_n``, held write data cleared by ``ctrl_rst_n``), ``error_after_complete``
(the complete map abandoned with the new one), ``registers`` (``in_ready`` high with
``enable`` 0, a decoder that ignores address bits 1:0) and ``workload`` (``STATUS.busy``
stuck). ``check_model.py`` failed on a model with wrong rounding and on one that keeps ties
at the upper lag.

What is not covered
-------------------

* Whether an ``ERRORS`` event in the very cycle of a write of 1 to that bit wins can't be
  seen at the ports, because the cycle in which each takes effect inside the core is not
  visible. The ``registers`` sweep shows only that events before the clear are cleared and
  events after it are kept. A clear-wins fault in the stand-in was not caught.
* ``STALL_COUNT`` is checked only for its reset value and as read-only, because the number of
  lost arbitrations depends on the design's timing. The bench prints nothing of it.
* ``STATUS`` bits 6:0 (the row being dispatched) are checked only at reset.
* A read of a counter in the cycle in which it counts can't be told apart from a read one
  cycle earlier at the ports.
* A beat after row 127 of a complete map (``outside_map``) is not sent, to keep a third
  full map out of the runs. The same bit is set by beats after an abandoned map.
* A map start with a row other than 0 while a map is being received is not sent, because
  the interface document does not say whether it also sets ``early_start``.
* Scan shift, ``test_mode`` and the partitions' own interfaces are not driven. The partition
  interfaces are covered only through the top's outputs, and an assertion inside the design
  is needed for the rule that no bank sees a read and a write in one cycle.
* The runs take about three times the aim of 40 s in Verilator (see Results).
