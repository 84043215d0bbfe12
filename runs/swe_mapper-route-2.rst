Back-to-back SRAM gaps, full routing capacity and diodes at the partitions
==========================================================================

Run 28 rebuilt the top from the floorplan with three changes, each aimed at an item that run
27 and its sign-off had left open.

NWell spacing at the back-to-back rows
--------------------------------------

The sign-off's DRC of run 27 found 1,560 NW.b1 markers, all in two bands 1.66 um wide between
the SRAMs of rows 2 and 3 and of rows 4 and 5. Those rows stood 1.75 and 1.79 um apart, a gap
that only the gcell alignment of the pin edges had made. Each SRAM's NWell reaches its far edge
(the kit's GDS of the SRAM has NWell up to y = 118.78 um, its full height), so the PWell
between the two NWells was the gap itself, under the rule's 1.8 um for NWells that the DRC can't
prove to be on one net. The rows now keep ``SWE_BACK_GAP`` of 3.6 um between them, and the
gcell alignment, which only moves a row toward its channel, widens the second gap to 8.04 um.
The 7.2 um came from channel A (136.8 to 129.6 um), whose bands shrank by 3.6 um each (pin halo
42.6 in place of 46.2 um) so that its logic keeps the room it had.

A first try, run 28a, also moved 14.4 um from channels A and C to channel B and left the halos
as they were. Channel A's logic lost 7.2 um of rows, the placer pushed bank 7's read-data path
into two buffers on a 0.16 pF wire, and setup after the clock tree fell from +0.528 to
-0.817 ns. It was stopped after detailed routing.

Global route overflow
---------------------

Run 27 ended 2,418 tracks over the capacity given to global routing. Counting the congestion
report by gcell column showed where:

.. list-table::
   :header-rows: 1

   * - gcell column (um)
     - What lies there
     - Overflow (tracks)
     - Horizontal capacity
   * - 3304.8 to 3312.0
     - west edge of column E, east edge of the C to E gap
     - 638
     - 13
   * - 3225.6 to 3232.8
     - east edge of column C
     - 458
     - 13
   * - 2361.6 to 2368.8
     - east edge of column W
     - 454
     - 13
   * - 2440.8 to 2448.0
     - west edge of column C
     - 143
     - 17

Elsewhere along the channels the horizontal capacity was 28 to 30 tracks a gcell, and every
channel's wires cross these columns, about 30 to a gcell in channel B. Global routes of run
27's clock-tree database with different cuts, each a minute long, separated the causes:

.. list-table::
   :header-rows: 1

   * - Cuts (Metal2, Metal3, Metal4, Metal5)
     - Overflow (tracks)
   * - by region as in run 27: 0.45 and 0.2 outside the gaps, 0.1 above
     - 3,381
   * - the same, region edges snapped to the gcell grid
     - 3,183
   * - by region on Metal2 alone
     - 1,740
   * - even, 0.2, 0.1, 0.1, 0.1
     - 155
   * - even, 0, 0, 0.1, 0.1
     - 36
   * - even, 0, 0, 0, 0
     - 0

A cut by region lowers the horizontal capacity of the gcells on the region's edge, whatever
the layer that it names, so the cuts by region had to go. On run 28's own clock-tree database
an even cut of 0.1 on Metal2 and Metal4 left 2,015 tracks, now upright in the gaps, where the
supply rails of the gaps' rows climbed to the TopMetal1 straps and took 8 of the 28 upright
tracks of a gcell. Run 28 therefore takes the rows out of the column gaps (618 row pieces; no
cell may stand there) and gives global routing every track. Its global route ends with no
overflow, and its detailed route with no violation, in 34 s.

Diodes at the partitions
------------------------

Before global routing, 416 antenna diodes stand in the plain channels in front of the
partitions' input pins and 242 beside the top gates that partition outputs drive. The flow's
antenna repair then found 48 violations, which it repaired; its check after routing found 0.

Repair of the routed top
------------------------

The first whole sign-off of run 28 failed on setup (-0.176 ns, five read-data endpoints such as
``u_store.u_bank10.dout[15]`` to ``u_xbar.rd_data[15]``) and on three pins over their slew or
capacitance limit, where the repair stage had read +0.544 ns. The repair stage extracts with the
rules' nominal capacitance, and the sign-off times the slow corner with 1.12 times it; on the
failing path the stage read 147 to 342 fF where the sign-off read 164 to 380 fF. Each try below
started again from the routed database and was judged by ``signoff run --only slack,electrical``:

.. list-table::
   :header-rows: 1

   * - Repair stage
     - Its own setup (ns)
     - Sign-off setup (ns)
     - Pins over a limit
   * - nominal rules, setup margin 0.4 ns (run 27's)
     - +0.544
     - -0.176
     - 3
   * - nominal rules, setup margin 0.85 ns, limit margins 15 %
     - +0.922
     - -0.057
     - 3
   * - rules scaled by 1.12, margin 0.15 ns
     - +0.173
     - -0.058
     - 2
   * - scaled, wires split at 800 um first
     - -2.585
     - not run
     - --
   * - scaled, wires split at 1.5 mm, SRAM read-data nets held
     - +0.176
     - -0.065
     - 1
   * - scaled, wires split at 1 mm, SRAM read-data nets held
     - -0.460
     - not run
     - --
   * - the 1.5 mm stage, then ``top-fix``
     - --
     - +0.078
     - 0

The split at 800 um buffered the SRAMs' outputs too, whose capacitance limit every load breaks,
and put 2,894 buffers on the read paths; at 1 mm the 1,294 buffers cost the stage's own setup
1.3 ns that its repair did not win back. The miss that remained came from slew along one wire:
``remap20751`` drives 1.77 mm of wire from channel B's select to ``rebuffer17006`` in the west
port column, whose input the stage read at 1.53 ns of slew and the sign-off at 2.56 ns, with
the same capacitance. No setting of the stage's own timer made it see that, so ``top-fix`` reads
the sign-off's own reports: it upsized the 21 cells of the two failing paths that had a larger
drive and put a buffer halfway along the slow wire.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 28
   * - Gap between rows 2 and 3, 4 and 5 (um)
     - 1.75, 1.79
     - 3.60, 8.04
   * - Setup after the clock tree, slow corner (ns)
     - +0.528
     - +0.649
   * - Global route overflow (tracks)
     - 2,418
     - 0
   * - Detailed route violations
     - 0
     - 0
   * - Wire length (m)
     - 5.56
     - 5.63
   * - Repair stage, setup and hold on its own extraction (ns)
     - +0.620, +0.071 (nominal rules)
     - +0.176, +0.117 (rules scaled by 1.12)
   * - Sign-off setup and hold after the repair (ns)
     - +0.228, +0.040
     - +0.078, +0.086 (after ``top-fix``)
   * - Utilization of the free area at placement
     - 52.3 %
     - 51.6 %
