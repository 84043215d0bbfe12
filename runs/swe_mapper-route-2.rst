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
     - +0.620, +0.071
     - +0.544, +0.098
   * - Utilization of the free area at placement
     - 52.3 %
     - 51.6 %
