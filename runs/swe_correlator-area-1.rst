Partition power and area, release 1.5
=====================================

Release 1.4's partition holds 457,791 um² of cells and takes 23.553 mW (run
swe_mapper-signoff-9). Release 1.5 is to bring its ``cell_area_um2`` to at most 435,000 um².
Record swe_mapper-breakdown-1 splits both figures by the origin of each cell. Two studies were
made on development layouts of this release's working tree, the first on release 1.4's RTL and
the second on the clock-gated RTL of commit a7c08e7. Each layout is ``make partition-final``
(with ``partition-views`` in the first study), and the ones given a trial were judged by
``signoff run signoff/swe_correlator.toml --only power,slack,electrical,clocks`` into a trial
folder of their own. A figure below names that folder (for example trial trial_b0 of the
partition study). None of these is a committed run, and the
sign-off figures of release 1.5 come from its clean run, swe_mapper-signoff-10. Cell area is the
flow's final ``report_design_area``, which equals the sign-off's ``cell_area_um2``.

Causes
------

Of release 1.4's 4,446 flip-flops the plain flops and the scan swap take 282,417 um², and the
logic of synthesis 122,871 um². The rest is where the flow settings act:

- The repair stages left 1,807 rebuffers, 261 fanout buffers and 524 remapped cells
  (19,662 um²). A setup margin of 0.95 ns added 525 of the rebuffers and all the remapped
  cells. Most of the rest buffer nets over the Liberty fanout limit of 8 (1,377 of 1,593 repair
  buffers in the first study's final build).
- The clock tree had 1,414 cells (15,531 um², 5.23 mW). Leaves of 60 um held 4 sinks on
  average, because the flops behind each of the 25 clock gates are spread over the die.
- The scan enable tree had 559 leaves of ``sg13g2_buf_2`` (6,247 um² in all) for a net that
  switches only in the 40 ns shift.

Three attempts at the goal
--------------------------

The first study set ``SETUP_SLACK_MARGIN`` from 0.95 to 0.1 ns, the clock leaf diameter from 60
to 150 um and the scan enable leaves to ``sg13g2_buf_1`` under ``sg13g2_buf_2``. Repair finds no
setup violation after the clock tree with any margin under the natural slack of about 0.7 ns,
and the flow's final timing matches the sign-off to within 0.03 ns, so 0.1 ns is kept. Trial
signoff_final of the partition study reached 447,014 um², 12,014 over the goal. The second
attempt is the same settings on the clock-gated RTL (record swe_mapper-power-1), trial trial_b0
at 441,877 um², 6,877 over. The second study then tried ten more settings on that RTL, and
the best, trial trial_f1, reached 440,928 um², 5,928 over.

.. list-table::
   :header-rows: 1

   * - Run (trial folder of the partition study)
     - Change
     - Cell area (um²)
     - Power (mW)
     - Setup / hold (ns)
   * - base (release run)
     - none
     - 457,791
     - 23.553
     - +1.290 / +0.083
   * - m0 (trial_m0)
     - margin 0
     - 452,949
     - 23.334
     - +0.736 / +0.081
   * - x1 (trial_x1)
     - m0, leaves 100 um, scan enable ``buf_1`` leaves
     - 448,692
     - 22.918
     - +1.032 / +0.081
   * - x3 (trial_x3)
     - x1 with leaves 150 um
     - 447,036
     - 22.875
     - +1.013 / +0.082
   * - final (signoff_final)
     - x3 with margin 0.1 ns
     - 447,014
     - 22.870
     - +1.012 / +0.081
   * - g2 (trial_g2, diagnostic)
     - final, clock gating in synthesis, reset bypass removed
     - 442,169
     - 20.027
     - +0.768 / +0.089
   * - b0 (trial_b0, trial_b0_power)
     - final on the clock-gated RTL, release 1.3's spare windows
     - 441,877
     - 19.975
     - +0.729 / +0.078
   * - f1 (trial_f1)
     - b0, scan enable inverters, clock path slew limit 0.14 ns
     - 440,928
     - 19.839
     - +1.011 / +0.069

What release 1.5 takes
----------------------

Commit b8176d9 and the RTL before it take the margin of 0.1 ns, leaves of 150 um, scan enable
leaves of ``buf_1`` and ``buf_2``, the RTL clock gates and release 1.3's 24 spare groups fixed by
window (``SPARE_WINDOWS``). The windows are fixed because a denser placement (x2) and synthesis
clock gating (x4) each lost the group in the north-east corner, whose window held fewer than
``SPARE_MIN_CELLS`` placed cells. The leaves of 150 um cut the tree from 1,414 to 807 cells
(3,917 um² less) and the clock power from 5.23 to 4.77 mW, and the ``buf_1`` leaves save
1,455 um² while shift setup falls from 4.754 to 4.041 ns.

These were tried and not taken:

- f1's inverters on the two lowest levels of the scan enable tree and its clock path slew limit
  save 949 um² against b0. They bring a new polarity rule for the enable tree and a clock latency
  of 1.027 ns in place of 1.146 ns (slow), which the top would have to balance again. That was
  not judged worth a layout cycle of the top.
- Clock gating in synthesis gates only 31 bits of ``u_job_buffer`` with the present RTL and keeps
  their multiplexers (x4, 0.14 mW more). The registers that set the enables are cleared through
  ``test_mode ? rst_n : stage2`` in ``reset_sync``, and synthesis refuses enables behind a clear
  that is neither timed nor a reset. g2 shows what removing that bypass would give, but the design
  needs the scan bypass of the reset, and g2's insertion delay of 1.209 ns is over the floorplan's
  1.2 ns.
- ``GPL_KEEP_OVERFLOW`` 0 (455,032 um² against m0's 452,949) and 0.2 (k2, 443,102 against b0) and
  timing-driven placement off (452,274 against final) cost area, because the later repair buffers
  the same high-fanout nets less well.
- ``PLACE_DENSITY`` 0.76 (d1, 442,881) lost ground and, in x2, a spare group. ``PNR_EFFORT`` high
  (e1) gave b0 cell for cell, synthesis at its highest effort (m1) 442,764 um², and
  ``-spend_slack`` (s1) 442,527 um².
- Changed figures of synthesis's layout estimate moved its area by 1,800 um² at most, and the
  layout by no more than the draw-to-draw spread of about 1,000 um² that each new netlist brings.
  The estimate is not pessimistic (2.098 fF per sink against 2.48 fF on the routed nets), and the
  slack that the layout finds comes from the flow's sizing.

Remaining gap
-------------

The 4,449 scan flip-flops of b0 take 282,600 to 283,300 um² as the repair sizes them, about
64 um² each and 64% of the cell area, and the logic of synthesis takes 120,181 um². Of b0's
repair cells, 1,386 (9,003 um²) sit on 354 trees of nets over the fanout limit of 8, and they are
already the smallest cells (``inv_1`` and ``buf_1``). A perfect tree of fanout 8 would
still need 888 cells. The scan enable tree, the tie cells and the port buffers are held by the
sign-off's fanout limit and its buffer at every port. No flow or synthesis setting tried moves
the logic or the fanout trees by more than the spread between draws.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - b0 (adopted)
     - Goal
   * - ``cell_area_um2``
     - 457,791
     - 441,877
     - at most 435,000
   * - ``power_mw``
     - 23.553
     - 19.975
     - --
   * - clock power (mW)
     - 5.228
     - 3.973
     - --
   * - setup / hold, worst corner (ns)
     - +1.290 / +0.083
     - +0.729 / +0.078
     - 0 / 0

What failed or was not checked
------------------------------

Trial trial_b0's power group stopped because the bench file ``tb/beat_source.sv`` was missing
from the build, and it was run again alone in trial_b0_power::

    ERROR power        0 of 1 items passed, 37 s
            error run: the design's bench: there is no file build/bench/src/tb/beat_source.sv
    PASS  power        3 of 3 items passed, 406 s

The whole sign-off of signoff_final passed every layout, timing, electrical, clock, equivalence,
DRC, LVS, antenna and IR check, and failed bench, coverage, mutants, gate simulation and the
record. The first four fail on the register test, where the ID register reads 0x53570304 and the
bench expects 0x53570100. An untouched checkout of the same commit fails the same way
(trial_pristine_bench). ``make ci-partition`` passed on a copy of the first study's settings. On
f1 the placed netlist's equivalence check passed, every SCE pin sees an even count of
inversions, and the tree script's polarity check was seen to fail on a tree with one inverting
level. The slack, electrical and clocks groups passed on b0 and f1, but neither was given the
sign-off's DRC, LVS, antenna, IR, equivalence or gate simulation groups, and f1's tree was not
simulated in shift. The goal of 435,000 um² is not met.
