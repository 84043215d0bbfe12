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
pixel of every case that was written before the RTL existed.

Test cases
----------

``model/gen_cases.py`` writes the input and the expected output of each stimulus-driven run
into ``tests/cases``, whose README gives the file formats. A map is stored as a short
description (a periodic pulse table, a delay slope, gain and start for each row, hashed
noise, and lines that are zero or negated) that the bench and the model expand into samples in the same way, so the cases take
about 330 kB in all. The pulse is a few samples wide with an amplitude of a few thousand
LSB, travels laterally at 0.3 to 3 samples per line, and carries noise of a few LSB.

The generator also confirms that the ``edges``, ``input_pause``, ``two_maps`` and
``corner_cases`` cases contain each situation they are written for, and stops otherwise. For
``corner_cases`` that includes, in every correlator, pixels whose word would change if a peak
with negative ``rho`` kept its magnitude as weight, and beats at an end lag that only bit 7
of ``ENERGY_MIN`` keeps under rule 2.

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
* ``reg_ack`` rises only with ``reg_req`` high, and while ``core_rst_n`` is low only at the
  first or second ``ctrl_clk`` edge after its fall, falls only after ``reg_req`` falls (or with
  ``ctrl_rst_n``), and is low during ``ctrl_rst_n``,
* ``reg_rdata`` holds while ``reg_ack`` is high, and no output is unknown after reset.

The two edges follow from the interface document (Resets). The core reset reaches the control
port only through a synchronizer stage, so an access that the core domain performed before the
assertion can still be acknowledged at those edges. The bench counts such an access as
performed before the reset.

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
command runs every run of ``design.json`` in Verilator. ``design.json`` lists the runs in
the order of the table below, the fastest first, because the mutant check stops at a
mutant's first failing run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 30 34 22

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``registers``
     - Every register, unmapped addresses, each marker error, a sweep of a beat that sets
       ``ERRORS`` bit 2 against a write of 1 to it, over 64 relative cycles. Last, both
       resets at their minimum length with ``test_mode`` at 1
     - ``ID``, reset values, read-write fields, read-only registers, unmapped addresses read 0
       and change nothing, write 1 to clear, ``STATUS.discarding``, no event after a clear
       lost, register reset values and low ports after the resets in test mode
     - register map, reset synchronizer bypass
   * - ``corner_cases``
     - A map start at row 5 with no map being received. Then ``ENERGY_MIN`` 0x80 and rows 0
       to 2 of a map without lateral delay, in which four lines are negated and line 27 is
       zero, and a map start at row 3 while row 3 is expected
     - ``ERRORS`` is ``start_row`` alone after the first start and ``early_start`` with
       ``start_row`` after the second. Every pixel of rows 0 and 1 (128), most of whose fits
       have a slope of exactly 0 (speed 65535, confidence 0), and ``END_LAG_COUNT``, which
       stays 0 because the 16 offsets that reach line 27 fall under rule 2 before rule 3
     - both kinds of map start at a row other than 0, the ``Nb = 0`` case of the fit, the
       weight of a peak with negative ``rho``, the window energy test against
       ``ENERGY_MIN`` bit 7
   * - ``abandon``
     - Beats outside a map, a map start at row 3, a wrong row with pixels in flight, a short
       row (300 beats), a long row (513 beats), an early map start with pixels in flight,
       then a map that completes its rows
     - ``ERRORS`` after each case (including ``outside_map`` for the beats discarded after an
       error), no pixel of an abandoned map after the grace time, the following map in full,
       ``END_LAG_COUNT`` in the model's range
     - marker errors, review 2
   * - ``resets_min``
     - Both resets at their minimum length from power-up. Then ``ctrl_rst_n`` (4 ctrl cycles),
       ``core_rst_n`` (4 core cycles) and both together, asserted in each cycle of a write and
       of a read of ``PITCH_RATE`` (10 ctrl or 30 core cycle offsets), from random register
       values and, at random, a partial map in flight
     - Access in full or not at all, a write that the core domain had not acknowledged is
       performed after a core reset, a read acknowledged before or in the core reset returns
       the old value, ``reg_ack`` rules, register contents after each reset
     - minimum reset lengths, review 4
   * - ``workload``
     - 12 rows of a layered map at full rate, ``out_ready`` always high
     - Every pixel (704), ``PIXEL_COUNT``, ``END_LAG_COUNT``, ``ERRORS``, ``STATUS.busy``.
       Prints ``FIGURE cycles_per_pixel`` over pixels 128 to 639 (512 in steady state) and
       ``FIGURE lag_lanes`` from ``ID`` bits 3:0
     - throughput target, activity for power, review 1
   * - ``input_pause``
     - Rows 0 to 7, a pause of 20,000 cycles after rows 0 to 6 are out, ``PITCH_RATE`` 4000
       and ``ENERGY_MIN`` 0x1000 written during the pause, then rows 8 and 9. Rows 6 to 9
       are louder than the rest, so that window energies lie on both sides of the new
       threshold
     - Nothing of row 7 before row 8 arrives, row 7 computed with row 8 (whose slot held row
       0), the new settings from row 7 on. Bit 12 of ``ENERGY_MIN`` decides rule 2 for about
       20 pixels of each correlator, most of which reach it through the correlator's job
       buffer holding a second job
     - second review case 4 (review 12), the job's ``ENERGY_MIN`` path
   * - ``resets_mid_traffic``
     - ``core_rst_n`` for 6 cycles in mid-row with pixels in flight, then a write of
       ``enable`` and a beat in the first cycle after it. Later ``ctrl_rst_n`` for 5 cycles
       cutting a read while rows flow, with a read and a beat in the first cycle after it
     - Pixels before the core reset a prefix of the model's, none after it, the next map in
       full, register reset values, ``PITCH_RATE`` kept across ``ctrl_rst_n``, the read cut
     - resets alone in mid-traffic, review 4
   * - ``ready_random +seed=1``
     - 10 rows of a noisier map with random gaps on ``in_valid`` (30%), random
       ``out_ready`` (50%) with stalls of up to 4,000 cycles, and ``enable`` cleared and set
       at random
     - Every beat taken once and every pixel delivered once and in order (576), the hold
       rules, counters and ``ERRORS``
     - review 1, handshake rule, ``enable``
   * - ``edges``
     - One map with ``PITCH_RATE`` 4500 and ``ENERGY_MIN`` 24: flat full-scale rows (``Et``
       needs 29 bits), 2 samples per line (8 samples at offset +4), 2.5 samples per line
       (two offsets left at lines 0 and 63), a 16-sample period at 3 samples per line, and a
       zero line
     - Every pixel (960), ``END_LAG_COUNT`` exactly
     - review 3, second review cases 2 and 3 (review 10 and 11), ``ENERGY_MIN``,
       ``PITCH_RATE``
   * - ``error_after_complete``
     - A full map A, 3 rows of map B, a wrong row in B while A is still being dispatched,
       then a map start that must wait, and 3 rows of map C
     - Every pixel of A (8,192), none of B, ``STATUS`` busy and draining while the start
       waits, then C's rows 0 and 1, ``ERRORS``
     - second review case 1 (review 9)
   * - ``two_maps``
     - A full map A, then rows 0 to 4 and 100 beats of row 5 of map B back to back. A's last
       20 pixels and B's first row are taken one at a time, with ``out_ready`` low for 2,500
       cycles before each, so that the in-flight list fills with pixels of both maps. Then a
       wrong row in B while B is being dispatched
     - Every pixel of A (8,192), rows 120 to 127 among them, B's row 0 (64 pixels) read from
       slots that A's last rows held, no pixel of B after the grace time, ``ERRORS``,
       ``STATUS.busy`` 0 once B's abandoned pixels have left
     - review 2 and 12, a map abandoned while it is dispatched right behind a complete one

Readings of the interface document
----------------------------------

Where the interface document leaves a choice, the bench and the model take these readings.

* A beat with ``in_mark[7] = 1`` and a row other than 0 sets ``start_row``. While a map is
  being received it is also an early start, and both bits are set, because the interface
  document lists the two conditions as separate cases that each set their own bit. The
  dispatcher document states the same for the design. ``corner_cases`` checks it.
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
  the reset value. An access acknowledged before the reset, or at the first two ``ctrl_clk``
  edges after the assertion, was performed before it, so its write is cleared by the reset
  and its read returns the old value.
* ``test_mode`` may be 1 with ``scan_en`` at 0 while the resets are pulsed, and the design
  then resets as in functional mode. The bench makes no access and sends no beat in test
  mode, and sets ``test_mode`` back to 0 only after both synchronizers have seen two edges
  since the release, because the switch back to their outputs would otherwise reset the
  design again.

Results
-------

All twelve entries pass on the RTL (with 4 lag lanes) in Verilator 5.046, in the sign-off
command's ``bench`` check at the top and in the partition's, and its ``design`` check passes
(run swe_mapper-signoff-12, which also passes every entry on both levels' netlists).
The runs in the team's four-state simulator, and those of ``ready_random``, ``resets_min``,
``registers`` and ``abandon`` with other seeds, were made with the bench's earlier rule for an
acknowledge in the core reset and were not repeated. The times below are the sign-off
command's own, from Verilator's report of each run, on a shared machine, so they vary by
about a fifth. The earlier column was taken before
``corner_cases`` and the test-mode resets of ``registers`` were added, the later one in the
top's sign-off of run swe_mapper-signoff-4. The simulated cycles are those of release 1.0's
runs; only the workload's (291,131) was read again in run swe_mapper-signoff-4.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time earlier (s)
     - Time now (s)
     - Simulated core cycles
   * - ``registers``
     - pass
     - 0.2
     - 0.1
     - 8,259
   * - ``corner_cases``
     - pass
     -
     - 0.6
     - 58,771
   * - ``abandon``
     - pass
     - 2.1
     - 1.6
     - 149,307
   * - ``resets_min``
     - pass
     - 2.8
     - 1.3
     - 132,963
   * - ``workload``
     - pass
     - 4.4
     - 2.6
     - 291,131
   * - ``input_pause``
     - pass
     - 5.7
     - 2.4
     - 263,619
   * - ``resets_mid_traffic``
     - pass
     - 4.3
     - 2.3
     - 231,643
   * - ``ready_random +seed=1``
     - pass
     - 4.1
     - 2.8
     - 306,483
   * - ``edges``
     - pass
     - 5.1
     - 3.6
     - 394,563
   * - ``error_after_complete``
     - pass
     - 38.6
     - 30.3
     - 3,367,787
   * - ``two_maps``
     - pass
     - 45.1
     - 31.5
     - 3,527,003
   * - Total
     -
     - 109
     - 79
     - 8,732,521

The workload measures 403.8 cycles per pixel with 4 lag lanes, which is 201.9 when scaled to
8 lanes, against the target of 300.

The runs took 79 s together in run swe_mapper-signoff-4, which the sign-off counts as 77 s at
the top and 78 s at the partition, and 73 to 86 s in runs of the bench alone, against the aim
of 40 s. ``corner_cases`` adds under a second. The bench's clock and
watchdog wait only for constant delays: a delay that Verilator can't prove non-zero, such as a
period read from a plusarg, made it evaluate the whole design in its active region and cost a
quarter of the time. An instruction count of the first 266,666 cycles of ``two_maps``
(valgrind's callgrind) then gives 96 % of the work to the design's own evaluation and 4 % to
the bench, and the design alone runs at about 120,000 cycles a second, so the two whole-map
runs need about 58 s without any bench work.
Two runs send a whole map (8,192 pixels at about 404 cycles each) and take about 37 s each,
three quarters of the total. They can't be merged into one, because each needs the map after
a complete map A in another state when its marker error arrives: ``error_after_complete``
needs map B still queued behind A, so that its error must not touch A, and ``two_maps``
needs B already dispatched behind A, with pixels of both maps in the in-flight list. A map
reaches the second state only after the first has passed, so one merged run would still
compute two whole maps. No shorter stimulus gives the same checks, because every pixel of a
map takes the same time in a correlator and the whole of map A is what both runs check.
With 8 lag lanes, which halve every run's cycles, the runs would take about 50 s. Leaving
out one of the two whole-map runs as well would bring them to about 32 s, but would lose
either the test of review 9 or the test of the in-flight list at a map boundary. Note also
that about a fifth of the time in Verilator goes to the design's assertions, and about a
tenth to the edges of ``ctrl_clk``.

Each check of the bench was seen to fail once. With faults planted in a behavioural stand-in
of the design, these runs failed: ``workload`` (rounding to 12 bits), ``edges`` (ties kept
at the upper lag, confidence from a two-offset fit, no slope gating, end-lag flags lost,
delays not cut to 16 bits), ``abandon`` (pixels of an abandoned map sent, an early start that
keeps the old map), ``input_pause`` (a stale complete flag, a row dispatched without the row
below), ``resets_mid_traffic`` (``PITCH_RATE`` not reset), ``resets_min`` (held write data
cleared by ``ctrl_rst_n``), ``error_after_complete``
(the complete map abandoned with the new one), ``registers`` (``in_ready`` high with
``enable`` 0, a decoder that ignores address bits 1:0) and ``workload`` (``STATUS.busy``
stuck). ``check_model.py`` failed on a model with wrong rounding and on one that keeps ties
at the upper lag. With faults planted in a copy of the RTL, ``two_maps`` failed when the
in-flight list's map tags are not moved on a pop (pixels of the abandoned map B were sent),
and ``input_pause`` failed when the partition drops bit 12 of the job's ``ENERGY_MIN``.
``corner_cases`` failed when the normalizer gives a peak with negative ``rho`` the low 15 bits
of ``rho`` as weight (64 pixels wrong), when the peak search drops bit 15 of the threshold in
the window energy test (``END_LAG_COUNT`` 16 instead of 0), when the fit divides by a slope
of 0 (the regression's own assertion), and when the writer takes a map start at a row other
than 0, from idle or while receiving, as a good one (the writer's assertions). ``registers`` failed
when ``test_mode`` holds the reset synchronizers' outputs high instead of passing the reset
port (``in_ready`` high during ``core_rst_n``). A copy of the ``corner_cases`` files that
expects ``ERRORS`` to be 0 after the first map start failed on that read. The checks of
``resets_min`` on an acknowledge in the core reset, at most two edges after the assertion and
with the old word for a read, have not been seen to fail in this bench. The port property
``ack_needs_core`` holds the same bound and has its own fault run (see Port properties).

Coverage
--------

The sign-off command measures line and branch coverage of the RTL over all runs of the
bench in Verilator, at the top (``signoff run signoff/swe_mapper.toml --only coverage``) and
for the partition (``signoff/swe_correlator.toml``), whose bench is the top's and whose runs
are those that ``designs/swe_correlator.json`` lists. The bar is 90% of lines and of
branches at each level. No module is held to toggles, because none is emitted Verilog.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Branches before
     - Lines now
     - Branches now
   * - ``swe_mapper``
     - 99.1% (1,251 of 1,262)
     - 98.9% (646 of 653)
     - 100% (1,305 of 1,305)
     - 100% (660 of 660)
   * - ``swe_correlator``
     - 100% (509 of 509)
     - 99.0% (297 of 300)
     - 100% (514 of 514)
     - 100% (295 of 295)

The figures before are from the bench before ``corner_cases`` and the test-mode resets of
``registers`` were added. Those now are from all twelve entries of the patched bench, at the
top and in the partition's check.

Each gap was closed as below. Two are unreachable in this design and are left out of the
count by ``[[coverage.exclude]]`` entries that give the reason, the state decode in the top's
configuration and the stall in both.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Module and code
     - Situation
     - Closed by
   * - ``reset_sync``, the ``test_mode`` arm
     - Reset with ``test_mode`` at 1
     - ``registers``, resets in test mode
   * - ``trace_writer``, start row in ``IDLE``
     - Map start at a row other than 0 with no map being received
     - ``corner_cases``
   * - ``trace_writer``, start row in ``RECEIVING``
     - Map start at a row other than 0 while a map is being received
     - ``corner_cases``
   * - ``speed_regression``, ``X_LOAD`` to ``RESULT``
     - A fit with two or more weighted offsets and ``B = 0``
     - ``corner_cases``
   * - ``corr_normalize``, ``weight`` of a negative ``rho``
     - A peak inside the lag range with negative correlation
     - ``corner_cases``
   * - ``speed_regression``, ``default`` arm of the state decode
     - None of the 10 unused codes of the 5-bit state is ever reached
     - Excluded
   * - ``corr_accumulate_control``, the squarer's stall at the start of an x row
     - A read request loses its bank at most three times in a row (``fair_grant`` in
       ``window_crossbar``), so each row's fourth x word lands at most 16 cycles after the
       previous row's, and the squarer, which starts a cycle after a row's words are in and
       takes 16 cycles a row, never waits
     - Excluded

A negative ``rho`` at the peak needs a neighbour that correlates negatively at every lag of
the range, which a lateral shift of one waveform can't give inside the lag range. The map
description therefore has a mask of lines whose samples are negated. Note that such a peak
gives weight 0, as ``max(0, rho(k0))`` says, so the run checks it through pixels whose word
would change if the weight kept the magnitude.

Mutants
-------

The sign-off command's mutant check (``signoff run signoff/swe_mapper.toml --only
mutants``) runs every mutant through the twelve entries of ``design.json`` and the two runs of
the port cycle regression (below), which the top's configuration lists as an extra bench. In
record swe_mapper-mutants-2 it catches 29 of 30 mutants over all modules, against a bar of 26,
and 16 of 20 in control logic (2 more were proved equivalent), against a bar of 14. The
regression catches three mutants that the twelve entries pass, the two control mutants that
only move a pixel's cycle and the result register's accept; the twelve entries alone catch 28
of 30 and 14 of 20, which is what a release run counts, since it leaves extra benches out.

The control figure also rests on the command's analysis of what a survivor changes. Where it
finished on the divider's check cycle (below), it set that mutant aside, without proof, by
its rule for changes of a RAM's idle pins, unused reads, the order of words or scan mode, and
the mutant drawn in its place was caught. Where it did not finish (run 2 of record
swe_mapper-mutants-1, its run 6, and run swe_mapper-signoff-12, where the whole sign-off ran
its checks side by side), the mutant stayed a survivor and the twelve entries alone caught 13
of 20, one under the bar. With the regression that draw would keep five survivors (93, 99,
100, 104 and 108) and give 15 of 20, a figure derived from those runs' verdicts: no run with
the regression has yet kept mutant 93 a survivor. The top's configuration gives the command three times its
time-outs (``patience = 3``), under which that analysis finished in four of the five runs made
with it (records swe_mapper-mutants-1 and swe_mapper-mutants-2). In record
swe_mapper-mutants-1's run 1 the mutants file names ``corner_cases`` and
``registers,error_halt`` as the run that caught 17 mutants each, of the 42 caught. The table gives each mutant that a run did not catch at first, and what became of it.

Of the nine survivors of run swe_mapper-signoff-12, six change no output, for the reasons in
the table, and the sign-off command's proof did not finish on them. The other three change
only the cycle in which a pixel leaves a correlator. The interface document fixes no such
cycle, so no check that follows it can catch them; the port cycle regression, which follows
the released RTL's own cycles, catches all three. No survivor was removed by a change to the
design or to the draw.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Result
   * - ``skid_buffer`` ``tail_data[12]`` stuck at 0 in ``u_corr1``'s job buffer
     - Caught by ``input_pause``. The bit is bit 12 of the job's ``ENERGY_MIN``, and a job
       passes through the tail whenever it waits behind the one in work.
   * - In-flight list: the map tag of place 12 not moved on a pop (``job_dispatcher``,
       ``kept_map``)
     - Caught by ``two_maps``. The tag goes wrong only when a pixel of map B moves onto a
       place that a pixel of map A held, and counts only when B is then abandoned. With
       ``out_ready`` held back the list stays full, so B's pixels pass through place 12
       without it being reloaded.
   * - ``window_crossbar`` ``channel_data`` bit 17 of port 3 stuck at 0
     - Can't be seen at the ports. It is bit 1 of a 16-bit sample, and rounding to 12 bits,
       ``(s + 8) >>> 4``, never depends on bits 2:0.
   * - ``corr_accumulate_control``: row 1 of the x energy waits for row 2's words
     - Only changes timing. When the x words meet contention, row 1's squares start up to
       15 cycles later, with the same results. No timing at the ports is fixed that closely,
       and the correlator's budget of 2,400 cycles a pixel at 4 lanes is not at risk. Caught
       by the port cycle regression in ``corner_cases``.
   * - ``corr_peak_search``: ``state[2]`` stuck at 1 while waiting for the normalizer
     - Only changes timing. The search restarts from the same snapshot and ends with the
       same peak. It waits in that state only when results are held back. Caught by the port
       cycle regression in ``ready_random``.
   * - ``corr_accumulate_control``: ``cycle`` never reset
     - Can't be seen at the ports. ``cycle`` is used only in state ``ROW``, which is always
       entered with ``cycle`` set to 0. The lane and squarer controls that it drives in
       other states are ignored there, because their valid bits come from state ``ROW``.
   * - ``corr_accumulate_control``: the stall at the start of an x row inverted
     - Can't be seen at the ports. With round-robin arbitration over four ports a word
       waits at most 3 cycles, so the next row's x words are in before the squarer reaches
       that row, and neither version ever stalls. The same reason excludes the stall from
       coverage (see Coverage).
   * - ``corr_normalize``: square root started for an offset outside the map
     - Can't be seen at the ports. That root is never taken, because every capture of the
       root follows a fresh start.
   * - ``corr_normalize``: ``denominator`` loaded in every cycle
     - Can't be seen at the ports. The three ``rho`` values don't change between ``CURVE``
       and the beat, and the denominator is read only there.
   * - ``corr_divider``: the check cycle also steps the remainder and quotient
     - Can't be seen at the ports. A quotient that fits in the check cycle saturates and is
       replaced, and one that does not shifts a 0 into a quotient of 0 and leaves the
       remainder as it was.
   * - ``swe_correlator`` in ``u_corr3``: the result register takes a beat only while it is
       empty (``res_ready`` stuck at 0 in the accept)
     - Only changes timing. A beat that waits behind a full result register is taken one
       cycle after the register empties, with the same word, and the normalizer's beats are
       otherwise about 120 cycles apart. Caught by the port cycle regression in
       ``ready_random``.

The control survivors of run swe_mapper-signoff-12 are the rows from row 1 of the x energy to
the divider's check cycle, the crossbar's bit 17 aside. With the port cycle regression the
four that change no output stay (99, 100, 104 and 108 of the draw), and the divider's check
cycle where it is not set aside; no run can catch them.

Port cycle regression
~~~~~~~~~~~~~~~~~~~~~

``tb/port_cycles_monitor.sv`` is bound into the bench (``swe_mapper_tb``), not into the design,
and watches ``in_*`` and ``out_*`` at every rising edge of ``core_clk``. It folds the cycle of
each accepted input beat, and the cycle and word of each taken output word, into a 64-bit
digest, and at the end of the run compares the digest, both counts and the cycle of the last
transfer with ``tb/port_cycles_golden.svh``. That file is generated: ``make
port-cycles-record`` runs the two runs with ``+port_cycles_record`` and
``scripts/port_cycles_golden.py`` writes their figures. A run with no recording for its test,
seed and core period fails, and the monitor prints nothing when the figures agree, so the
bench's own verdict stays its last line.

The recording is of this RTL's cycles, not of the documents: the interface document fixes
neither the cycle of a pixel nor that of an input beat, and a change of the RTL that moves one
fails the regression until its recording is made again. It runs in ``corner_cases``, where
four correlators contend for the banks, and in ``ready_random,seed=1``, where ``out_ready``
is held back at random and for long stalls, so that results wait in the correlators.

.. list-table::
   :header-rows: 1

   * - Run
     - Beats
     - Words
     - Last transfer (core cycle)
   * - ``corner_cases``
     - 1,538
     - 128
     - 56,406
   * - ``ready_random,seed=1``
     - 5,120
     - 576
     - 298,342

``make port-cycles`` runs both in the four-state simulator (about 18 s), and the sign-off's
coverage and mutant checks run them in Verilator, where starts from zeros, from ones and from
random values also agreed with the recording (record swe_mapper-mutants-2). ``make port-cycles-fault`` changes a copy of the
RTL in two ways that only move cycles, each in every correlator: row 1 of the x energy
waits for row 2's words (``corner_cases`` then ends its last transfer at cycle 56,502), and
the peak search scans again while the normalizer is busy (``ready_random`` at 299,596). Both
copies pass the bench's own checks and fail on the port cycles alone.

Halt on error
~~~~~~~~~~~~~

Release 1.4's bench patch (``eco/error_halt/bench.patch``) adds the run ``error_halt``. It
runs after ``registers`` in one bench entry, ``+test=registers,error_halt``, with both resets
asserted between them, since the sign-off takes at most twelve runs and the eleven above and
``confidence_threshold`` fill them. Its first part sends only markers and checks, at each of
the four errors, the beats taken after the bad one and the edge at which ``in_ready`` falls
(interface document, Halt on error), the re-halt after each clear while a map is discarded,
a clear and a new error over 40 one-cycle offsets, a write of ``CTRL`` against a recorded error
over the same offsets in both directions, ``enable`` and ``halt_on_error`` cleared while halted,
and a core reset while halted with a read in the first cycle after it. Its second part sends
maps from the model's stimulus (command 0x14 of the case files halts and clears) and checks
every pixel and beat against the model: halts in mid-map and at a map's first beat, the map
after the clear to its last pixel, a halt with pixels in flight (at most 17 may still be sent,
the in-flight list and the output register, then none), and a core reset while halted. The
run takes about 157,000 core cycles.

On the patched design the mutant check passes with 29 of 30 mutants caught and 15 of 20 in
control logic, and coverage stays at 100% of lines and branches. The mutant draw reaches none
of the lines that the patch changes, so nine faults of them were made by hand on a copy: the
halt ignored, a cycle late, the dispatcher or the writer not halted, a clear winning over a new
error, ``halt_on_error`` without its reset, ``CTRL`` bit 1 not read back, and a halt on one
``ERRORS`` bit alone all fail the bench. A dispatcher that halts one cycle late passes: its
edges lie inside the block, and the bench checks only what follows at the ports. That miss is
listed in the README.

Halt cases
~~~~~~~~~~

The cases that ``error_halt`` leaves out have a bench of their own, ``tb/halt_cases_tb.sv``,
which takes ``beat_source``, ``pixel_sink``, ``ctrl_master`` and the port properties from a
copy of the bench with both bench patches applied, so the locked bench is not changed. It
binds ``tb/dispatcher_halt_check.sv`` to ``job_dispatcher``, which notes the edge of every
rise of ``job_valid`` and asserts in every case that none comes at an edge that ends a cycle
in which ``run`` is 0. It also reads the register file's performed writes and ``ERRORS``
through hierarchical names, so that it can count edges from the write's edge ``w`` and the bad
beat's edge ``n`` of the interface document's cycle table. Run it with ``make halt-cases``,
which builds the patched copy in ``build/halt_cases/src`` and runs the four cases below in
one simulation, with both resets asserted before each.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
     - Review row
   * - ``recovery_window``
     - The procedure for a discard, with a wrong row number on the next map's row 1 placed 0
       to 39 core cycles after the start of step 3. Each error taken before step 3's edge
       must show as ``discarding`` at step 4, and each later one must halt the block after
       step 5's clear with ``row_error`` set. The outcome must change once, from the first to
       the second.
     - 28
   * - ``complete_map``
     - Map 0 is sent whole and map 1's first three rows behind it, ``enable`` is held at 0
       for 6,000 cycles so that every job register empties, and map 2's start, an early map
       start, is taken at ``w + 2`` of the write that sets ``enable`` again. The block must
       take one more beat, ``ERRORS`` must take ``early_start`` at ``n + 2``, ``job_valid``
       must rise at ``n + 2`` and at no edge from ``n + 3`` until the clear. During 23,000
       halted cycles at most 17 pixels are sent, the dispatched row stays, and ``STATUS``
       shows ``busy`` and ``draining``. After the clear ``draining`` is still 1, map 2 moves
       on only after map 0's last pixel, and all 8,192 pixels of map 0 and the 128 of map 2
       match the model (the ``error_after_complete`` case files).
     - 29, 31, 37
   * - ``ctrl_reset_clear``
     - A clear of ``ERRORS`` while halted, cut by ``ctrl_rst_n`` after 0 to 13 control
       edges, at three core phases. The clear is performed once or not at all, ``ERRORS``
       and ``in_ready`` follow it, a clear cut before the second control edge is never
       performed, one acknowledged always is, and a later cut never drops what an earlier one
       performed.
     - 30
   * - ``core_reset_ctrl``
     - A write of 0x3 to ``CTRL`` while halted, with ``core_rst_n`` asserted 0 to 15 core
       cycles after ``reg_req`` rises and held for 60 ns. Each offset is first timed without
       the reset to find the edge at which ``reg_ack`` would rise. A write acknowledged before
       the assertion or at the first two ``ctrl_clk`` edges after it is not performed again,
       and ``CTRL`` reads 0. Any other must be performed exactly once after the synchronized
       release, so ``CTRL`` reads 0x3 and the block runs. A reset in the last ``ctrl_clk``
       cycle before the timed edge must leave ``reg_ack`` rising at that edge (offset 15), and
       no write is performed while ``core_rst_n`` is low.
     - 30
   * - (all)
     - ``job_valid`` never rises after a cycle without ``run``, through the bound check
     - 31, 37

``ctrl_master`` and the port properties take ``core_rst_n`` itself, so ``ack_needs_core`` and
``ctrl_master`` judge every case, as in the sign-off's bench. A monitor of the bench checks the
same bound of two edges on its own.

``make halt-cases-fault`` runs ``complete_map`` on a copy of ``job_dispatcher.sv`` in which the
row start and the job issue take ``run`` through one more register, and passes only when the
case fails on the edge ``n + 3`` or on the bound check.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Core cycles
     - Time
   * - ``make halt-cases``, RTL (the simulator, 4 threads, run swe_mapper-signoff-12)
     - PASS, 4 of 4 cases
     - 3,460,344
     - 197 s
   * - ``make halt-cases-fault`` (run swe_mapper-signoff-12)
     - PASS, ``complete_map`` fails at ``n + 3`` and on the bound check
     - 3,391,845
     - 200 s

Note that ``complete_map`` takes most of the time, because map 0 must be sent whole before the
early start can meet a complete map. A read of ``ERRORS`` performed at ``n + 2`` is not placed,
so the old value that such a read returns is not checked, and errors in the recovery window
are placed only in the last cycles before step 3, not between steps 1 and 2.

Control port around a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/core_reset_ack_tb.sv`` drives the control port itself and checks the ``core_rst_n`` row
of the interface document's Resets table. It runs three sweeps at ``ctrl_clk`` periods of 20,
6 and 13.3 ns against the 7.5 ns ``core_clk``, with ``core_rst_n`` asserted in 0.25 ns steps
and held for its minimum length (4 ``core_clk`` and 3 ``ctrl_clk`` cycles). A reference run
without the reset finds the edge ``E`` at which ``reg_ack`` rises.

* A read of ``PITCH_RATE``, with the assertion from well before ``E`` up to ``E``. A reset in
  the last ``ctrl_clk`` cycle before ``E`` must leave ``reg_ack`` rising at ``E`` with the
  word from before the reset. Otherwise the acknowledge may come at the first two edges after
  the assertion with that word, or after the release with the reset value 3000. ``reg_rdata``
  is always one of the two whole words.
* The same with a write. A write acknowledged within two edges of the assertion is cleared by
  the reset, and any other is found after the release.
* A read followed at once by a write, with the assertion anywhere from the read's ``E`` to a
  few cycles after the write's ``reg_req``. The write is acknowledged once, and
  ``PITCH_RATE`` reads back either 3000 or the written value.
* Sweep D, the control reset, at ``ctrl_clk`` periods of 20, 6 and 3.6 ns. An access to
  ``ENERGY_MIN``, a write or a read in turn, is cut by ``ctrl_rst_n`` at every phase from its
  ``reg_req`` to its ``reg_ack``, held for its minimum length (4 cycles and at least 40 ns),
  with ``reg_req`` lowered during the reset. Five accesses follow back to back, writes of
  ``PITCH_RATE`` and ``CONF_MIN`` and reads of all three. The cut write is found whole or not
  at all, and every later access is acknowledged once with its own register's value.

Every ``ctrl_clk`` edge is checked against the four phases, no acknowledge may come earlier
than the access timing of the interface document (Halt on error) allows, and no bit of
``reg_ack`` or ``reg_rdata`` may be unknown after the first reset. The bench drives its
outputs 100 ps after the clock edge, so it runs the same in the simulator and in Verilator.
``make core-reset-ack`` runs it, and ``make core-reset-ack-fault`` runs it twice on bad inputs.
On a copy of the RTL from before the change of the control crossing (the change's patch taken
out) it must fail on the acknowledge at ``E``, and sweep D alone at 3.6 ns with a control reset
of 14.4 ns, under the minimum, must fail on an early acknowledge or a wrong read word. Note
that the simulator shows no metastability, so an acknowledge at the second edge after the
assertion, which the specification allows, is never seen.

.. list-table::
   :header-rows: 1

   * - ``ctrl_clk``
     - Read: within two edges / after the release
     - Write: cleared / written
     - Read then write: cleared / written
   * - 20 ns
     - 80 / 480
     - 80 / 480
     - 80 / 800
   * - 6 ns
     - 24 / 216
     - 24 / 216
     - 24 / 288
   * - 13.3 ns
     - 53 / 319
     - 53 / 319
     - 53 / 585

.. list-table:: Sweep D
   :header-rows: 1

   * - ``ctrl_clk``
     - Phases
     - Cut writes performed / dropped
     - Cut reads acknowledged / cut
   * - 20 ns (reset 80 ns)
     - 800
     - 273 / 127
     - 120 / 280
   * - 6 ns (reset 40 ns)
     - 312
     - 107 / 49
     - 36 / 120
   * - 3.6 ns (reset 40 ns)
     - 216
     - 84 / 24
     - 22 / 86

The counts are those of run swe_mapper-signoff-11. The run passes with no error in 28 s, and in
Verilator with its assertions on. The copy from
before the change fails with 471 errors on the acknowledge at ``E`` in every sweep and at every
clock, and with 13,269 acknowledges one ``ctrl_clk`` edge earlier than the interface document
now gives. The short control reset fails with 20 early acknowledges and 10 wrong read words
(a read of ``PITCH_RATE`` returned 0x89 for 0x508a).

Port properties
~~~~~~~~~~~~~~~

``tb/swe_mapper_properties.sv`` holds the handshake and reset rules that the interface
document states at the top's ports, and the bench instantiates it on the ports of ``dut``, so
they judge every run and every mutant. The numbers are those of the dispatcher document
(section Handshakes at the other units, and P21 and P25). Each property is sampled at the
rising edge of its port's clock and is off during that port's reset, except those that name
the reset.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Property
     - Rule
     - Source
   * - ``p21_no_beat_in_reset``
     - ``in_ready`` is low in the cycle after ``core_rst_n`` is low
     - P21
   * - ``p25_beat_held``
     - The estimator holds ``in_valid``, ``in_data`` and ``in_mark`` until the beat moves
       (assumed, so it judges the bench)
     - P25
   * - ``h1_pixel_held``, ``h2_no_pixel_in_reset``
     - ``out_valid`` and ``out_data`` hold until the pixel moves, and ``out_valid`` is low
       in the cycle after ``core_rst_n`` is low
     - H1, H2
   * - ``core_release_quiet``
     - ``in_ready`` and ``out_valid`` are low at the first three edges after
       ``core_rst_n`` rises in functional mode
     - Interface document, Resets
   * - ``h8_access_held`` to ``h15_no_ack_in_reset``
     - The four phases of the control port, with H8 and H14 assumed of the controller
     - H8 to H15
   * - ``ack_needs_core``
     - ``reg_ack`` rises while ``core_rst_n`` is low only at the first or second ``ctrl_clk``
       edge after its fall
     - Interface document, Resets

Every run passes with them on the unchanged RTL (``signoff run signoff/swe_mapper.toml
--only design,bench``). ``make check-properties`` builds ``swe_mapper_properties_tb``, which
drives the property module directly, runs legal traffic once, which must pass, and then
breaks each rule in turn, which must fail on that rule's own property; it takes every label
from the file, so a property without a fault fails it, and ends with ``15 passed, 0 failed``.
The fault for ``ack_needs_core`` drives ``reg_ack`` high three ``ctrl_clk`` cycles after
``core_rst_n`` falls, so the property first samples it at the fourth rising edge after the
fall, and fails. Driven one cycle earlier, which matches an acknowledge registered at the
second edge, it passes.

The mutant figures stay as they were, for two reasons that the sign-off command sets. It
builds the mutated level as one flat netlist with assertions removed and no internal names, so
the dispatcher's transitions (P1 to P67), which need its internal state, judge no mutant of the
top's draw. And its design check refuses a bench that binds into the design: a first version
of the file bound the partition's job, read and result handshakes and its reset release to
every ``swe_correlator`` instance, and caught the partition's mutant of ``reset_sync``
``stage1`` stuck at 1 (``job_ready`` rose one edge early), but failed that check, so those
properties were taken out. The partition's ports are judged only through the top's ports, and
that mutant stays a survivor below.

The partition's draw
~~~~~~~~~~~~~~~~~~~~

The partition's check (``signoff run signoff/swe_correlator.toml --only mutants``) draws its
own 30 and 20 mutants inside ``swe_correlator`` and runs them through the top's bench, with
the twelve entries that ``designs/swe_correlator.json`` lists. It passes both bars with nine
survivors, 26 of 30 over all modules (2 more were proved equivalent, and 1 that shows only when
a clock gate's test pin rises was set aside) and 15 of 20 in control logic. The bar over all
modules rests on that set-aside by one mutant, so the partition's configuration also gives the
command three times its time-outs (record swe_mapper-mutants-1). The caught mutant
of the table and the three that change timing were
also applied by hand to a copy of their RTL file and run in Verilator, where the unchanged
RTL passes the same runs. The other six rest on the reasons in the table.

Four of them turn on how late the x words of a pixel can land. A read request loses its
bank at most three times in a row, so at the top the x words land at most four cycles apart.
The squarer starts one cycle after the fourth x word is counted and reaches rows 1 and 2 of
the x energy 17 and 33 cycles after it, while the eighth and the twelfth word are in after
16 and 32 cycles at the latest. A counter added to a copy of the sample store measured 16
and 29 cycles in every run that has pixels, because four correlators that start together make
every x word lose three times. The partition's own ports bound no such latency, which is why
the sign-off command's proof could not settle these mutants.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Result
   * - ``corr_peak_search``: bit 15 of the threshold stuck at 0 in the window energy test
     - Caught by ``corner_cases``. With ``ENERGY_MIN`` at 0x80 the threshold is 2^15, so the
       mutant compares the window energy with 0. The offsets whose neighbour is the zero line
       27 then pass from rule 2 to rule 3, and ``END_LAG_COUNT`` reads 16 instead of 0. No
       run had written ``ENERGY_MIN`` with bit 7 set.
   * - ``corr_divider``: ``check`` never reset
     - Can't be seen at the ports. A ``check`` left high by a reset clears at the first edge
       after the release, while the normalizer is idle. The saturation flag that it may set
       is cleared by the start of every division whose result is read.
   * - ``swe_correlator``: ``res_data`` never reset
     - Can't be seen at the top's ports. After a core reset the pin keeps the last word
       instead of 0 until the next beat, while ``res_valid`` is low, and the regression's
       result buffers store a word only with ``res_valid``.
   * - ``corr_isqrt``: ``count`` never reset
     - Can't be seen at the ports. A count left by a reset (or by power-up) runs down in at
       most 15 cycles while the normalizer is idle, and every root that is read follows a
       start, which loads the count again.
   * - ``reset_sync`` in the partition: ``stage1`` stuck at 1
     - Can't be seen at the ports. The partition leaves reset one cycle before the top's
       synchronizer releases the dispatcher and the crossbar, and ``enable`` is 0 after every
       core reset, so no job and no read word reaches the partition in that cycle. In test
       mode both synchronizers are bypassed alike.
   * - ``corr_accumulate_control``: ``x_ready[2]`` stuck at 1
     - Can't be seen at the ports. Row 2 of the x energy starts 33 cycles after the fourth x
       word, and the twelfth is in after 32 cycles at the latest, so the design never waits
       there either.
   * - ``corr_accumulate_control``: the test for the start of an x row inverted in the stall
     - Can't be seen at the ports. The mutant waits inside an x row instead of at its start,
       and at the top every x word is in before the squarer needs it, so neither version
       waits. The same reason excludes the stall from coverage.
   * - ``corr_sample_store``: ``x_ready[1]`` set at 10 words instead of 8
     - Only changes timing. Row 1 of the x energy waits for the tenth x word, with the same
       squares. Under the worst contention that word lands 21 cycles after the fourth, and
       the wait is hidden behind the neighbour words of the first row, so ``corner_cases``
       and ``ready_random`` take exactly as many cycles as without it. A pixel would be
       delayed only if the x words met contention and the neighbour words after them did not.
   * - ``corr_accumulate_control``: row 0 of the x energy waits for all 12 x words
     - Only changes timing, by about 19 cycles a pixel in a correlator. ``workload`` gives
       408.5 cycles a pixel instead of 403.8, with the same words, against the
       specification's pixel every 600 cycles at 4 lanes.
   * - ``swe_correlator``: the result register takes a beat only while ``res_ready`` is high
     - Only changes timing. After the regression's buffer for the correlator has been full, the
       next beat leaves one cycle later. ``ready_random`` takes 312,555 cycles instead of
       306,483, with the same words, and ``workload`` is unchanged.

The three that change timing move the cycle in which a pixel appears on ``out_*``, and the
interface document fixes no such cycle. The port cycle regression, which follows this
design's recorded cycles instead of the documents, is an extra bench of the top's
configuration only, so the partition's draw does not run it and they stay survivors there.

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
* Scan shift and the partitions' own interfaces are not driven. The partition interfaces are
  covered only through the top's outputs, and an assertion inside the design is needed for
  the rule that no bank sees a read and a write in one cycle.
* ``test_mode`` is set only around the resets in ``registers``. With ``enable`` at 0 after a
  reset, the bypassed release can't be told apart from the synchronized one at the ports, so
  the run shows only that the design resets in test mode.
* A map abandoned while it is dispatched right behind a complete map whose last pixels are
  still in flight, where all of the complete map's pixels must still be sent. In ``two_maps``
  A has been sent in full before B's error, and a third whole map would be needed.
* Timing is checked against the documents only as the throughput, the hold rules and the
  reset rules on ``in_ready``. A change that delays a pixel by a few cycles passes all twelve
  entries; the port cycle regression catches it in its two runs, against the released RTL's
  own cycles and not against any document. The partition's draw does not run the regression,
  and its three timing survivors stay.
* A negative ``rho`` at the peak is reached only with negated lines, which the synthetic
  maps give by a mask. It is seen at the ports only through the weight of 0 that it must
  give.
* ``two_maps`` reaches the in-flight list's upper places only because holding ``out_ready``
  back fills the list. Were the correlators and the result buffers to hold fewer than 16
  pixels between them, those places would no longer be reached.
* The runs take about twice the aim of 40 s in Verilator, limited by the design's own
  simulation speed (see Results).

Release 1.2: the confidence threshold
-------------------------------------

Release 1.2 adds ``CONF_MIN`` as an ECO on release 1.1's layout, so the bench and model of
release 1.1 stay as they are and the changes to them are patches in
``eco/confidence_threshold/`` (``model.patch``, ``bench.patch``). Release 1.2 applied them,
with the RTL patch, to a copy, and the ECO's sign-off configuration ran the patched bench on the
patched RTL. From release 1.5 the RTL and the model hold the change, and ``make bench-sources``
applies both releases' bench patches to a copy of the locked bench in ``build/bench/src``,
which both sign-offs run. Both were written from the
specification and the interface document, apart from the RTL.

The model masks the speed of a pixel whose confidence is below ``CONF_MIN``, and a run's
stimulus can change ``CONF_MIN`` between pixels. A write takes effect from the next pixel, or
from the pixel after one held on ``out_ready``; the model refuses a write while pixels are in
flight and not held, because their order against the write is then not fixed at the ports.
Every release 1.1 case regenerates byte for byte at ``CONF_MIN`` = 0. The bench expects the
``ID`` version 0x02 in every run, the ``registers`` run checks ``CONF_MIN``'s reset value, its
bits 7:0 written and read back and bits 31:8 reading 0, and the bench takes the folder of its
cases from ``+cases=`` so that the patched copy's cases are read.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Stimulus
     - Checks
   * - ``confidence_threshold``
     - One map of 11 rows (640 pixels). ``CONF_MIN`` at its reset value for pixels of
       confidence 0 with finite speeds, then 111 (written as 0x5A5A5A6F), 255 (written as
       0xFFFFFFFF) over rows of noiseless confidence-255 pixels, and 1. ``out_ready`` is held
       once 487 pixels are in, ``CONF_MIN`` is written to 200 and read back, then released
     - Every pixel: 2 pixels at 111 sent and 2 at 110 masked, 64 at 255 sent and 63 masked
       at ``CONF_MIN`` 255, two-offset pixels masked at ``CONF_MIN`` 1; pixel 487 keeps its
       word (speed 7658, confidence 22) and pixel 488 is masked. ``PIXEL_COUNT``,
       ``END_LAG_COUNT``, ``ERRORS``, and the read-back of ``CONF_MIN`` and ``ID``

All twelve runs pass on the patched RTL in the ECO's sign-off configuration (run
swe_mapper_confidence_threshold-eco-1, ``--only lock,design,bench,coverage,mutants``), in 74 s
together; ``confidence_threshold`` takes 2.3 s of them. Line and branch coverage of the
patched RTL stay at 100% (1,263 lines and 653 branches), and the mutants at 29 of 30 and 14
of 20, with release 1.1's seven survivors.

The sign-off's draw of mutants held none in the changed lines, so 22 mutants of those lines
were run by hand against ``registers``, ``resets_min`` and ``confidence_threshold``, in a
scratch copy with the sign-off's simulator options, and each was caught: in ``reg_file`` the
reset value, the write decode stuck either way, a write bit and a read bit stuck, the read
arm returning 0, the old ``ID`` version and the address 0x0028; in ``speed_regression`` the
compare made ``<=`` or ``>``, ``||`` made ``&&``, the compare stuck either way, four bits of
``conf_min`` stuck, a bit of ``confidence`` stuck and the previous pixel's confidence taken.
Those are the bench's own figures, not the sign-off's. With the mask removed, or the compare
made ``<=``, ``confidence_threshold`` fails (145 and 74 wrong words).

Not covered by release 1.2's runs:

* A write of ``CONF_MIN`` in the same cycle as a pixel's result step, or in the window that
  the interface document leaves open between ``reg_req`` and ``reg_ack``. The bench writes
  only while a pixel is held on ``out_ready`` or nothing is in flight, since the model can't
  tell which value such a pixel is judged against.
* A held pixel keeping its word is checked, but no fault that changes a word while it waits
  was planted.
* A masked pixel whose speed was already 65535 can't be seen at the ports.
* ``CONF_MIN`` returning to 0 after a core reset is checked by reading it back, not by the
  masking of pixels after a reset in mid-traffic; ``CONF_MIN`` across ``ctrl_rst_n`` alone is
  not checked.

Release 1.3: the bench in the lock
----------------------------------

Release 1.3 changes no RTL, model or bench; it lays out both levels again. From this release
the bench is locked with the sign-off's limits: ``signoff lock`` compares the bench files in
``tb/`` that the sign-off runs (``swe_mapper_tb.sv``, ``beat_source.sv``, ``pixel_sink.sv``,
``ctrl_master.sv`` and ``swe_mapper_properties.sv``), the cases in ``tests/cases/`` and the
ECO's ``bench.patch`` with the locked copies, and fails on any difference. The locked
``tb/pending`` holds the single row ``*``, so the bench may list open items of its own; it lists
none. A change to the bench now needs a new lock, as a change to the limits does.
