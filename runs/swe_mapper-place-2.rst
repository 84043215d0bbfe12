swe_mapper placement, second round: the read select
=====================================================

This round found why the top's global route overflowed and took the read select out of the
middle of the array. It starts from run 5 of the first placement and ends with run 9. Every run
took the top through synthesis, floorplan, placement, setup repair and a global route
(``make top-timing top-route-probe``) on four threads, with the partition's views at the new
outline of 703.68 x 1058.40 um. The array's geometry was that of run 5 throughout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - Peak
     - DRC
     - Cells (um²), use
   * - 5
     - first placement, routed again with the new layer adjustments
     - placed, global route
     - -0.477
     - -8.32
     - -0.563
     - 49,527 (43,813 at 0.3)
     - 234 %
     - not run
     - 461,200, 51.7 %
   * - 6
     - new partition views, one-hot select, channel masks, regression fixes
     - placed, global route
     - -0.035
     - -0.06
     - -0.487
     - 42,614
     - 211 %
     - not run
     - 474,100, 53.1 %
   * - 7
     - synthesis keeps each channel's partial read data
     - placed, global route
     - -0.342
     - -10.59
     - -0.493
     - 42,403
     - 216 %
     - not run
     - 477,800, 53.5 %
   * - 8
     - shared SRAM tie cells, regions for the select, SRAM rows on the router's grid
     - placed, global route
     - -0.187
     - -0.61
     - -0.420
     - 47,374
     - 202 %
     - not run
     - 486,800, 54.5 %
   * - 9
     - placement without register spreading
     - placed, global route
     - +0.225
     - 0
     - -0.453
     - 44,526
     - 175 %
     - not run
     - 485,800, 54.4 %

Timing is at the slow corner with 5 % derate, 250 ps setup uncertainty and ideal clocks, as
``make top-timing`` reports it. Hold is before any hold repair. Overflow is the global router's
last ``GRT-9038`` figure with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and
Metal5; peak is the fullest area of ``GRT-9011``. Use is cell area over the free area, as
``make check-floorplan`` measures it. No detailed route was run, so there is no DRC count.

Diagnosis
---------

The congestion report of run 5 was sorted by region and each net was traced through buffers to
the registers, SRAM pins and ports at both ends. Three quarters of the overflow sat in four
places, and the read select made up most of each:

.. list-table:: Overflow of run 5 by place
   :header-rows: 1

   * - Place
     - Share of the overflow
     - Nets behind it
   * - channel B, centre column, along the strip
     - 29 %
     - read select 75 %, select decode 14 %
   * - over the centre column's SRAMs, upright
     - 18 %
     - read select 56 %, SRAM to read-data register 12 %, address 11 %
   * - the two column gaps, upright
     - 23 %
     - read select 45 to 58 %, write bus 19 to 23 %, address 11 to 12 %
   * - channel B in the W and E columns, along the strip
     - 16 %
     - read select 72 %

Tie cells, the grid's Metal5 straps and the partition-crossing nets were each under 1 % of the
overflow. Wires counted at the global route's guides across the channel cuts gave 453 wires for
436 free tracks at the middle of channel B (Metal3 and Metal5), and 207 to 210 wires for 208
tracks upright in each column gap.

The cause was the placement of the read select, not the track count. The crossbar's default
``CHANNEL_BANKS`` put banks 0 to 4, 5 to 10 and 11 to 15 into one select each, so every select
gathered banks from all three channels, and the placer put all three selects, with the port data
registers, at the middle of the array: channel B of the centre column. The read data of channels
A and C then ran upright through the gaps and over the centre SRAMs.

After the RTL fixes of run 6 the picture was the same, only smaller. Flat synthesis had merged the
three channels' ORs into one tree for each bit (``rd_data[5]`` is an ``or2`` of a ``nand4`` of four
``a22oi`` and a second tree), so no channel's partial data existed as a net, and the port data
registers still sat in channel B (for port 0, 51 of 64 there). With each
channel's partial data kept (run 7), channel C's select and the joining OR were still placed in
channel B, because every bank feeds all four ports and wire length alone pulls the whole select
to the array's centre.

Fixes
-----

* Synthesis reads ``constraints/swe_mapper_synth.sdc``, which keeps ``u_xbar.channel_data`` as
  nets (``set_dont_touch``), so each channel's AND-OR holds only the banks that face it. The
  flow reads the functional constraints and buffers these nets freely.
* ``flow/swe_mapper/fences.tcl`` holds each port's joining OR and data register in a band on the
  partition side of its port column (386 cells on each side). Bands for each channel's own select
  were tried in runs 8 to 12 and dropped: in run 12 the same floorplan placed with them gave
  13,714 tracks of overflow and -2.18 ns, and without them 9,174 tracks and +0.22 ns.
* ``flow/swe_mapper/share_ties.tcl`` lets one tie cell drive the tied SRAM pins of one level
  within 12 um of each other: 1,264 cells in place of 3,296. The flow's own tie repair later
  merges and splits them again, and the count at placement ends between 2,100 and 3,800.
* The R0 rows of SRAMs are lowered by 0.96 um so that their pins lie 0.4 um inside a gcell that
  is otherwise off the SRAM. With the pins 0.56 um past a gcell line, their gcell lay almost wholly
  over the SRAM, where Metal2 and Metal3 have no tracks.
* ``GLOBAL_PLACEMENT_ARGS = -skip_register_spreading`` (run 9). Timing-driven placement had spread
  the regression's pipeline along its long paths: in run 8 the divider's terms sat in the west
  port column and its sums in C1, and 78 of the 200 wires through the west gap were the
  regression's. Without the spreading 403 of the 592 registers of the sums and the divider sat in
  C6 and channel C (303 in run 8) and none in C1, though 113 were still in the west port column
  and channel B.

Report lines
------------

::

   run 5: [INFO GRT-9011] Tightest area (3052.8, 604.8) (3081.6, 633.6) um: 229% of what detailed routing can fill; 7.8% of the die is above 100%.
   run 9: [INFO GRT-9011] Tightest area (2822.4, 604.8) (2851.2, 633.6) um: 175% of what detailed routing can fill; 6.1% of the die is above 100%.
   run 9: place timing: setup worst 0.225 ns, total 0.000 ns, hold worst -0.453 ns (ideal clocks)
   run 9: route cuts: x 2390.4, channel B   386 wires on  550 free tracks,  70% (Metal3 157 of 275, Metal5 229 of 275)

The overflow of run 9 was no longer the read select crossing between channels. It was the
channels themselves: about 400 wires along each channel against 371 tracks that the router's
adjustments leave in a channel of 115 um, and about 200 upright wires in each 50 um gap against
124. The third round of placement sizes the channels and gaps for that.

Not run or not met
------------------

* Run 7 meets the placement target of -0.375 ns by only 0.03 ns. Its worst paths, and those of
  run 8, are the divider of the regression (``u_regress.u_divider.accumulator``), see the third
  round.
* Runs 6 and 7 still had one tie cell for each tied SRAM pin: the sharing script found no pin in
  run 7 because of a fault in the script, fixed for run 8.
* No detailed route, clock tree, extraction or sign-off was run.
