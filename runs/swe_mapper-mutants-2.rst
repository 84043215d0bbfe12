The port cycle regression and the top's mutants
===============================================

Record swe_mapper-mutants-1 left the top's control draw at 14 of 20 only where the sign-off
command's analysis set the divider's check cycle (mutant 93) aside, and at 13 of 20 where it
did not finish, with a different problem for that mutant from run to run. Three survivors
only move cycles at the ports: 90 (row 1 of the x energy waits for row 2's words, in
``u_corr0``), 97 (the peak search's ``state[2]`` stuck at 1 while it waits for the normalizer,
in ``u_corr3``) and 25 of the draw over all modules (the result register's accept, in
``u_corr3``).

What each of them moves
-----------------------

The mutants build of record swe_mapper-mutants-1's run 4 (its ``mutants/bench0`` binary, one
Verilator build with every mutant behind ``+signoff_mutant=N``) ran all twelve entries with no
mutant and with 90, 97 and 25, and the logs were compared line by line, the simulator's own
report aside:

* 90 changes the printed times of ten entries, ``corner_cases`` and ``resets_min`` among them,
  and makes ``workload`` faster: 290,304 cycles against 291,152 (402.5 cycles a pixel against
  403.8).
* 97 changes the printed times of ``ready_random`` alone: 306,504 core cycles with no mutant.
* 25 changes no printed line.

The bench prints times but checks none of them, so none of the three fails.

The regression
--------------

``tb/port_cycles_monitor.sv`` is bound into ``swe_mapper_tb`` and folds the cycle of every
input beat and output word, with the word, into a digest that it holds to
``tb/port_cycles_golden.svh`` at the end of the run (verification plan, Port cycle
regression). The recording was made with ``make port-cycles-record`` in the four-state
simulator from the RTL of commit fac2d03:

::

    port-cycles-record: corner_cases seed 0 period 7.500: 1538 beats, 128 words, last transfer at cycle 56406, digest 6fa8e27beab43c3b
    port-cycles-record: ready_random seed 1 period 7.500: 5120 beats, 576 words, last transfer at cycle 298342, digest 746779d9c76d7c33

A Verilator build of the same files (``--binary --timing --timescale 1ns/1ps``) passed both
runs with ``+verilator+rand+reset+0``, ``+1`` and ``+2`` (from zeros, from ones and from random
values), so its cycles agree with the recording. ``make port-cycles-fault``:

::

    corner_cases: 58907 core cycles, 128 pixels, 12 register accesses
    BENCH PASS
    ERROR: .../tb/port_cycles_monitor.sv:84: port cycles: run "corner_cases seed 0 period 7.500": 1538 beats, 128 words, last transfer at cycle 56502, digest 19a156ab4e8289db; recorded 1538, 128, 56406, 6fa8e27beab43c3b
    BENCH FAIL: port cycles differ from the recording in run "corner_cases seed 0 period 7.500"
    ready_random: 307757 core cycles, 576 pixels, 50 register accesses
    BENCH PASS
    ERROR: .../tb/port_cycles_monitor.sv:84: port cycles: run "ready_random seed 1 period 7.500": 5120 beats, 576 words, last transfer at cycle 299596, digest f7f01f3f6a895033; recorded 5120, 576, 298342, 746779d9c76d7c33
    BENCH FAIL: port cycles differ from the recording in run "ready_random seed 1 period 7.500"
    port-cycles-fault: PASS, both copies fail their run

Before the file list passed the fault folder through, the first version of the fault run
simulated the unchanged RTL and reported that ``corner_cases`` passed on the copy; the
quoting was corrected before the run above.

The sign-off's check
--------------------

``signoff run signoff/swe_mapper.toml --only lock,design,bench,mutants,coverage`` with the
regression as an ``[[extra_bench]]`` of the top's configuration and ``patience = 3``, in a
clone of commit fac2d03 with the three new files and that section added, while the
regression's own simulator runs shared the machine:

::

    PASS  coverage     5 of 5 items passed, 321 s
    PASS  mutants      2 of 2 items passed, 815 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: set aside by rule, without proof, and redrawn: 93. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: control: 70.0% by the design's own bench alone, which is what binds at a release

The draw over all modules catches 29 of 30 (25 caught by ``ready_random,seed=1`` of the
regression; 11 survives), and the control draw 16 of 20 with 2 proved equivalent and 93 set
aside (90 caught by the regression's ``corner_cases``, 97 by its ``ready_random,seed=1``; 99,
100, 104 and 108 survive). Coverage stays at 100% of lines and branches. Where the analysis of
93 does not finish, the control draw would count 15 of 20: run 2 of record
swe_mapper-mutants-1 drew 90 to 111 with 103 and 107 proved equivalent, and of those only 93,
99, 100, 104 and 108 survive the regression. No run with the regression has yet kept 93 a
survivor, so that figure is derived and not seen. The release bars count the design's own
bench alone, 28 of 30 and 14 of 20 here, 13 of 20 without the set-aside.

Two more runs of commit a7af32c, side by side: the same command in a clean clone, and the CI
entry point in another clean clone with an empty home, which passed all eleven steps of the
test command (port-cycles 27 s, mapper-function 824 s). Both gave the verdicts above: 29 of
30, 16 of 20 with 93 set aside, coverage passing.

The sign-off's gate simulation does not run extra benches: with this configuration (commit
1d5223e) on run swe_mapper-signoff-12's build, ``signoff run signoff/swe_mapper.toml --only
gatesim`` gave 24 of 24 items, the twelve entries on both netlists, in 358 s.
