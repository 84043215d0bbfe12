Top area, release 1.5
=====================

Release 1.4's top holds 545,886 um² of its own cells (run swe_mapper-signoff-9), and release 1.5
is to bring its ``cell_area_um2`` to at most 491,000 um². Record swe_mapper-breakdown-1 names
three causes, which the layouts below confirm:

- Timing-driven placement keeps the buffers of its repair, 58,000 to 60,000 um² in these layouts.
- Each tied SRAM pin has a tie cell of its own, 3,296 cells (206 to an SRAM). The sharing after
  the floorplan cut them to 1,264, and the placement's repair split every shared tie again.
- The new clock gates of the RTL grow the clock tree and the hold repair behind them. With the gates
  the tree builder made 1,506 clock buffers against 1,021, and the hold repair at the clock tree
  and at global route 502 hold buffers against 330.

The lines behind them, from layout A (release 1.4's function) and layout E (the gates and shared
SRAM ties)::

    A  [INFO GPL-0107] Timing-driven: repair_design delta area: 60005.839 um^2 (+17.82%)
    A  share ties: 1264 tie cells drive the SRAMs' tied pins, 2032 removed
    A  [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 2032, moved 0, removed 16 buffers behind them.
    E  [INFO GPL-0107] Timing-driven: repair_design delta area: 58449.084 um^2 (+17.70%)
    E  share ties: 560 tie cells drive the SRAMs' tied pins, 2736 removed
    E  [WARNING RSZ-9918] 544 constant output(s), such as u_store.u_bank0.u_sram_4/L_LO, hold too many pins or too much wire and were left so.

Layouts
-------

Each layout is ``make top-final`` (4 threads) in a development worktree of this release, judged at
global route by the flow's stage timing at the slow corner. None is a committed run. Area is the
stage's "Design area" less the 4,469,988 um² of the SRAMs and partitions, and the placement's is
taken after detailed placement. A to D use release 1.4's partition views (for C and D by the
notes kept with the layouts). E and F use the views of the new partition (clock-gated RTL,
margin 0.1 ns, leaves of 150 um, record swe_correlator-area-1), so the gates' effect below is
not separated from the views'.

.. list-table::
   :header-rows: 1

   * - Layout (RTL)
     - Change
     - Placement (um²)
     - Setup / hold at global route (ns)
     - Global route (um²)
     - Kept
   * - A (e8d5578, no gates)
     - none
     - 512,933
     - +0.104 / +0.244
     - 538,012
     - reference
   * - B (e8d5578)
     - flip-flop reset ties shared in squares of 20 um
     - 513,492
     - +0.193 / +0.313
     - 535,591
     - no
   * - C (8537ae1, gates)
     - SRAM ties shared, spare windows, ``GPL_KEEP_OVERFLOW`` 0
     - 431,953
     - -0.734 / +0.162
     - 544,607
     - no
   * - D (8537ae1)
     - C, trunk double spacing, hub stacking
     - 431,953
     - -1.341 / +0.166
     - 532,354
     - no
   * - E (8537ae1)
     - SRAM ties shared, spare windows, hub stacking
     - 492,982
     - +0.075 / +0.244
     - 533,044
     - yes
   * - F (8537ae1)
     - SRAM ties shared, spare windows, trunk double spacing
     - 492,982
     - -0.030 / +0.212
     - 533,136
     - yes

Attempts
--------

(a) Flip-flop reset ties shared (B). The repair already merges the ties of reset pins (450 ties
for 2,991 pins in release 1.4), and B's placement held 4,012 tie cells against A's 3,942. B ended
2,420 um² below A at the end of ``make top-final``, none of it from ties, and its setup before
the routed repair was -0.635 ns against A's -0.341 ns. It was not kept.

(b) SRAM tie cells shared up to eight to a cell within 40 um along the pin edge, and held from
the repair (E and F). At the floorplan 560 ties drive the SRAMs' tied pins in place of 3,296,
and the repair leaves the shared cells as they are. The placement holds 1,217 tie cells against
A's 3,942, about 19,800 um² less. This is adopted (``share_ties.tcl`` and
``SWE_TIE_SHARE_SPAN`` in commit b8176d9).

(c) Timing-driven placement keeping none of its repair (C). The placement came to 431,953 um², but
the placement's own repair then inserted 5,823 buffers and the repair after the clock tree
5,762, so C ended at 544,607 um² at global route with setup at -0.734 ns (-4.11 ns in all). D,
which adds the trunk changes, missed setup by 2.246 ns after the clock tree and 1.341 ns at
global route. Both were rejected.

(d) The clock gates of commit a7c08e7 (as revised in 8537ae1) take the place of the gated
registers' enable multiplexers, and synthesis came to 21,036 cells and 291,811 um² against
21,262 cells and 294,377 um² in A. The larger tree and hold repair behind the gates cost more
than that after placement. From detailed placement to global route A grew by 25,079 um², E by
40,062 and F by 40,154, so E, which stands 19,951 um² below A after placement, is only
4,968 um² below it at global route. The gates stay for their power (record swe_mapper-power-1).

The trunk's two changes were tried one at a time with the default placement. Hub stacking (E)
kept +0.075 ns of setup at global route, and double spacing on the trunk nets (F) missed by
0.030 ns there, with 92 um² between them. Both were adopted together in commit b8176d9, the
stacks for the drop at the hub (record swe_mapper-ir-1, layout 3). Their area differs by less
than the scatter between layouts.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Layout A
     - Layout E
     - Release 1.5
     - Goal
   * - cell area (um²)
     - 545,886
     - 538,012 (global route)
     - 533,044 (global route)
     - 539,886 (sign-off, run swe_mapper-signoff-10)
     - at most 491,000
   * - SRAM tie cells after placement
     - 3,296
     - 3,296
     - 560
     - 560 (1,003 tie cells in all)
     - --
   * - clock buffers of the tree builder
     - 1,042 (final database)
     - 1,021
     - 1,506
     - 1,579 (2,031 in the final tree)
     - --
   * - hold buffers at clock tree and global route
     - --
     - 330
     - 502
     - 464 (1,270 in the final layout)
     - --

At global route layouts E and F stand about 42,000 um² over the goal, before the routed repair and
the fix stage add their cells. The release run, swe_mapper-signoff-10, carries shared SRAM ties,
hub stacking and double spacing together and ends 48,886 um² over the goal, and its sign-off
fails on this goal. The placement's repair buffers are the largest part that remains.

What failed or was not checked
------------------------------

No layout here was signed off. E's and F's detailed routes were stopped, and A and B completed
``make top-final``, which ends before the routed repair. C's and D's flow logs were overwritten
by F and E in the same worktrees, so their figures come from the stage timing lines of their run
logs, and their placement area of 431,953 um² and C's buffer counts could not be read again. E
and F share their placement cell for cell, since the trunk is built after it. The pair of trunk
changes was not laid out together with the default placement before the release run, and power
was not measured on any of these layouts. The goal of 491,000 um² is not met at global route.
In the release run the hub stacking did not hold. The legalizer put ``clk_gates_hub``,
``clk_gates_W`` and ``clk_tap_C_regression`` back on one row (y 563.22 um), and the worst IR
point is still beside the hub.
