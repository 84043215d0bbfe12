swe_mapper placement, third round: channel and gap sizes
==========================================================

This round sized the channels, halos, gaps and port columns of the bank array for the wires
that the second round measured, and ends with the committed floorplan (run 18). Every run took
the top from synthesis through placement and setup repair to a global route
(``make top-timing top-route-probe``) on four threads. Runs marked b ran beside the main run
in a build folder of their own, with one setting changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change from the run before
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - Peak, share over 100 %
     - Cells (um²), use
   * - 9
     - end of the second round: channels 115.24, halos 25, gaps 50 um
     - +0.225
     - 0
     - -0.453
     - 44,526
     - 175 %, 6.1 %
     - 485,800, 54.4 %
   * - 10
     - channels 136.8, halos 35, gaps 80 um
     - -0.540
     - -25.07
     - -0.564
     - 17,051
     - 116 %, 1.6 %
     - 488,800, 43.4 %
   * - 11
     - keep-outs above and below the partitions
     - +0.311
     - 0
     - -0.494
     - 22,089
     - 121 %, 2.4 %
     - 488,200, 52.2 %
   * - 12a
     - channels 151.2, halos 42.2, east port column 95 um
     - -2.181
     - -80.61
     - -0.542
     - 13,714
     - 111 %, 0.8 %
     - not kept
   * - 12
     - as 12a, without the bands for the channels' own select
     - +0.224
     - 0
     - -0.459
     - 9,174
     - 108 %, 0.4 %
     - 477,600, 48.9 %
   * - 13
     - gaps 100 um, soft blockages 40 um deep at the channel mouths
     - +0.020
     - 0
     - -0.400
     - 14,639
     - 116 %, 0.8 %
     - 476,800, 48.8 %
   * - 13b
     - gaps 100 um without the soft blockages
     - -0.862
     - -15.20
     - -0.454
     - 8,898
     - 117 %, 0.6 %
     - not kept
   * - 14
     - gaps 80, halos 46.2 um, slew repair after the setup repair
     - +0.016
     - 0
     - -0.472
     - 15,852
     - 120 %, 1.1 %
     - 472,800, 51.0 %
   * - 15
     - channels A, B, C 136.8, 165.6, 151.2 um
     - -0.595
     - -11.27
     - -0.493
     - 8,910
     - 112 %, 0.7 %
     - 475,300, 51.3 %
   * - 15b
     - as 15, another placement seed
     - -0.664
     - -19.97
     - -0.465
     - 9,908
     - 120 %, 0.8 %
     - not kept
   * - 16
     - the divider held in a region of C6
     - -0.175
     - -0.66
     - -0.449
     - 29,901
     - 140 %, 3.2 %
     - not kept
   * - 16b
     - as 16, another placement seed
     - -3.172
     - -83.68
     - -0.471
     - 31,915
     - 137 %, 3.5 %
     - not kept
   * - 18
     - as 15, timing weights on a fifth of the endpoints
     - -0.420
     - -4.15
     - -0.488
     - 9,791
     - 113 %, 0.8 %
     - 475,300, 51.3 %
   * - 18b
     - as 18, setup repair at high effort
     - -0.411
     - -4.29
     - -0.488
     - 9,429
     - 112 %, 0.7 %
     - not kept

Columns are as in the second round: slow corner, 5 % derate, 250 ps setup uncertainty, ideal
clocks, hold before hold repair, the global router's last ``GRT-9038`` overflow with
adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5. No run reached detailed routing,
so none has a DRC count. Run 17 repeated run 15 and gave the same figures, so placement is
repeatable for one netlist and one floorplan. Run 18 is the committed floorplan: die
5644.32 x 1190.70 um, 29,680 cells placed.

Cause and fix
-------------

After the second round about 400 wires ran along each channel against 371 tracks that the
router keeps in a channel of 115 um, and about 200 wires ran upright in each 50 um gap against
124. The Metal5 over the SRAM rows stays almost unused, whatever its capacity: cutting the
channels' capacity by region adjustments (0.3 to 0.7 on Metal3 and Metal5) only raised the
overflow of run 9 from 54,400 to between 69,500 and 110,600 units of congestion.

The channels therefore take their height from their wires, and the halos from what the
channels' logic does not need, so that the top's free area still holds its cells at 52 %. Run
10 had 136.8 um channels and 80 um gaps and dropped the overflow to 17,051 tracks, but the
taller array left 34 um of core free above and below each partition, 191,500 um² in all, and
the placer put 200 result-buffer registers there. Run 11 blocked those margins. Runs 12 and 15
raised the channels by the cut counts, channel B most, since it carries six banks. The divider
of the regression then set the worst slack in most runs.

Three tries did not serve and were dropped: the bands for the channels' own select (run 12a
against 12), soft blockages at the channel mouths (run 13 against 13b), and a region that held
the divider together in C6 (run 16). Each made the routes or the timing worse.

Report lines
------------

::

   run 18: [INFO GRT-9038] Overflow: 9791 tracks on 6646 gcell edges, 484 edges short of tracks.
   run 18: [INFO GRT-9011] Tightest area (2448.0, 590.4) (2476.8, 619.2) um: 113% of what detailed routing can fill; 0.8% of the die is above 100%.
   run 18: place timing: setup worst -0.420 ns, total -4.154 ns, hold worst -0.488 ns (ideal clocks)
   run 18: route cuts: x 3268.8, channel B   439 wires on  780 free tracks,  56% (Metal3 187 of 390, Metal5 252 of 390)
   run 18: route cuts: y 403.2, gap 1        219 wires on  332 free tracks,  66% (Metal2 72 of 166, Metal4 147 of 166)

Worst paths of run 18
---------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
     - Cause
   * - ``u_regress.u_divider.accumulator[0]`` to ``accumulator[39]`` and six more bits
     - -0.420
     - the 64-bit add of the shift-and-add step takes 5.8 ns to the sum's sign, which then
       selects all 64 bits through a tree of buffers (1.7 ns). Between runs this path ranged
       from +0.3 to -0.6 ns with the divider's placement
   * - edge 2 to 3, SRAM access
     - -0.005
     - the SRAM's 5.4 ns clock to ``A_DOUT`` plus the wire across the 46 um halo, with ideal
       clocks
   * - edge 1 to 2, request register to SRAM address
     - +0.777
     -
   * - edge 3 to 4, select across the array
     - +0.693
     -
   * - partition ports, worst of both directions
     - +0.537
     - ``job_ready`` of ``u_corr3`` into the dispatcher in C1. In run 15b this path was
       -0.66 ns: the ready of each partition enables the load of every job register through a
       tree of about twelve buffers

Remaining overflow of run 18, by place: channel B in the centre column 24 %, channel B in the
E column 18 %, the west port column upright 16 %, the west gap upright 12 %.

Not run or not met
------------------

* The placement target of -0.375 ns is missed by 0.045 ns in run 18. Only the divider fails.
  Its fix is in the RTL (see below).
* The global route still overflows by 9,791 tracks on 0.8 % of the die, at most 113 %. The
  west gap and the west port column are over the router's tracks by about 10 %, and channel B
  by up to 13 % at single gcells.
* The strip is 4.74 : 1 and 6.72 mm², against the plan's 4.5 : 1 and 4.8 x 1.08 mm: the
  partitions are 0.7 mm wide and the channels 135 to 164 um tall.
* The halos (46.2 um) are larger than pin escape needs, only to keep the top's starting
  utilization near 52 %.
* Between runs with the same settings and another seed, the worst slack moved by up to
  0.7 ns and the overflow by 10 %. Each choice above rests on one or two runs.
* No clock tree, hold repair, detailed route, extraction or sign-off was run on the top.

RTL changes that the paths need
-------------------------------

* ``regression_divider``: the step adds the 64-bit shifted remainder and the term and then
  selects the result by the sum's sign in the same cycle. A non-restoring step, which always
  keeps the sum and takes the add or subtract of the next step from the registered sign, or a
  faster adder for the 64-bit add, takes the select out of the cycle.
* ``job_dispatcher``: register each partition's ``job_ready`` in a skid buffer at its port
  column, so that the ready does not travel up to 2.4 mm into the enable of every job
  register in the same cycle.
