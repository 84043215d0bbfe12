Top-level floorplan
===================

swe_mapper is laid out as a strip that runs west to east. The bank array of sixteen SRAMs
sits in the middle, with a port column at each of its ends. Two correlator partitions stand
west of the array and two east of it, and each partition turns its pin edge toward the array.
The displacement estimator abuts the north edge over the centre of the array, the scan
converter abuts the south edge there, and the control port, clocks, resets and scan come in
from the west edge.

::

   west                               north: in_*                                     east
   +------+-+------+--+--------------------------------------------------+--+-+------+-+------+
   |      | |      |  | W1 bank 0     |  C1 writer, dispatcher |  E1 bank 1 |  | |      | |      |
   |  P0  | |  P1  |pW| ------------------- channel A --------------------- |pE| |  P2  | |  P3  |
   |  R0  | |  R0  |  | W2 bank 6     |  C2 bank 14            |  E2 bank 7 |  | |  MY  | |  MY  |
   |      | |      |  | W3 bank 2     |  C3 bank 12            |  E3 bank 3 |  | |      | |      |
   |      | |      |  | ------------------- channel B --------------------- |  | |      | |      |
   |      | |      |  | W4 bank 8     |  C4 bank 13            |  E4 bank 9 |  | |      | |      |
   |      | |      |  | W5 bank 4     |  C5 bank 15            |  E5 bank 5 |  | |      | |      |
   |      | |      |  | ------------------- channel C --------------------- |  | |      | |      |
   |      | |      |  | W6 bank 10    |  C6 regression         |  E6 bank 11|  | |      | |      |
   +------+-+------+--+--------------------------------------------------+--+-+------+-+------+
   west edge: reg_*, clocks, resets, scan        south: out_*

All the geometry is computed in ``flow/swe_mapper/geometry.tcl`` from the sizes in the SRAM's
and the partition's LEF files and from the margins in ``flow/swe_mapper/config.mk``. The same
file gives the outline to make, places the macros, draws the keep-outs and the power grid, and
``scripts/check_floorplan.tcl`` measures the placed result against it.

Outline
-------

The strip's length is the sum of its columns. Its height is the bank array's, which is taller
than the partitions because the channels are sized for their wires (see `Channels and track
counts`_). Every x position is snapped to the 0.48 um site and every y position of the core to
the 3.78 um row.

.. list-table::
   :header-rows: 1

   * - Column, west to east
     - Width (um)
     - Reason
   * - edge margin
     - 10.08
     - room for the pin shapes and their vias
   * - P0, P1
     - 703.68 each
     - the partition's outline
   * - plain channels P0 to P1 and P1 to the port column
     - 20.0 each
     - the partition's wires rise to Metal5 here, limit 25 um
   * - west port column
     - 120.0
     - its logic at 52 %
   * - SRAM columns W, C and E
     - 784.48 each
     - the SRAM's width
   * - column gaps W to C and C to E
     - 80.0 each
     - the upright wires between the channels
   * - east port column
     - 95.0
     - its logic, and the upright read data of channels A and C
   * - plain channels to P2 and P2 to P3
     - 20.0 each
     - as in the west
   * - P2, P3
     - 703.68 each
     - the partition's outline, mirrored
   * - edge margin
     - 10.08
     -

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - die
     - 5644.32 x 1190.70 um, 4.74 : 1
   * - core
     - 10.08 to 5634.24 um by 11.34 to 1179.36 um
   * - bank array (W to E SRAM column)
     - 2513.76 x 1166.28 um
   * - partitions
     - 703.68 x 1058.40 um, from 68.04 to 1126.44 um

The array sets the height, so the partitions leave 52.9 um of the core free above them and
56.7 um below. Those margins are keep-outs: left open, they took about 200 registers of the
regression's result buffers, beside the partitions and far from the regression (placement run
10).

Area sum
--------

The top's logic is placed only in the area that the macros, their keep-outs and the plain
channels leave free, and that area holds the top's cells at 52 %. The channels take their
height from their wires, so a keep-out band in the middle of each channel, under the channel's
wires, takes up what the channels' logic does not need, and the port columns are sized to
their own logic.

Synthesis gives 21,079 cells with 3,947 registers and 353,000 um² of cells. At placement the
same logic covers 475,300 um² in 29,680 cells, because every register becomes a scan flip-flop
(57,300 um²), the scan enable tree adds 566 buffers, repair buffers the long wires along the
strip, and the flow gives tied pins their own tie cells (about 2,100 remain). The free area is
926,900 um², so the top starts at 51.3 %.

.. list-table:: Regions in placement run 18
   :header-rows: 1

   * - Region
     - Logic
     - Free area (um²)
     - Cells placed (um²)
     - Use
   * - channel A
     - read-data registers, arbiters, address muxes and select of banks 0, 1, 6, 7 and 14,
       and the dispatcher's overflow from C1
     - 137,000
     - 69,600
     - 51 %
   * - channel B
     - the same for banks 2, 3, 8, 9, 12 and 13
     - 167,000
     - 93,700
     - 56 %
   * - channel C
     - the same for banks 4, 5, 10, 11 and 15, and the regression's overflow from C6
     - 170,000
     - 87,800
     - 52 %
   * - centre slot C1
     - writer, dispatcher
     - 95,000
     - 50,200
     - 53 %
   * - centre slot C6
     - regression, output register
     - 94,000
     - 48,400
     - 51 %
   * - west port column
     - request buffers, joining OR and data registers of ports 0 and 1, register file,
       control port, reset synchronizers
     - 139,000
     - 74,200
     - 53 %
   * - east port column
     - request buffers, joining OR and data registers of ports 2 and 3
     - 111,000
     - 51,400
     - 46 %

The regions' areas are measured on a 1 um grid, so their sum is 1 % under the check's figure.

Keep-outs
~~~~~~~~~

Up to run 18 the whole keep-out of each SRAM was a 46.2 um halo at its pin edge. That held the
bank's read-data register at least 46 um from the SRAM's outputs, and with the SRAM's 5.4 ns
clock to output the read path missed by up to 0.71 ns (runs 19 to 21). The keep-out is now a
thin escape halo at the pins and a band in the channel's middle, and each bank's read-data
register is held in a region three rows high right outside the escape halo
(``flow/swe_mapper/fences.tcl``).

These areas take no cells and count with the macros:

* a pin-escape halo of 7.56 um (two rows) along the pin edge of every SRAM, the full width of
  the SRAM,
* a band of 38.64 um for every SRAM (``SWE_PIN_HALO`` less the escape) in the middle of its
  channel, the full width of the SRAM, which keeps the channel's centre for its wires,
* the two column gaps, over the full core height,
* the four plain channels beside the partitions, over the full core height,
* the core above and below each partition,
* the margins between the core edge and the W and E columns above row 1 and below row 6.

Bank array
----------

Each column holds SRAMs in up to six rows. The rows face each other in pairs across three
channels, and the SRAMs of rows 2 and 3, and of rows 4 and 5, stand back to back. No SRAM is
rotated, so the SRAMs' Metal4 supply pins stay upright under the Metal5 straps.

Each SRAM's NWell reaches its far edge, and the kit asks for 1.8 um of PWell between NWells
(NW.b1) that it can't prove to be on one net. Two SRAMs are black boxes to the sign-off's DRC,
so the rows that stand back to back keep a gap of their own, ``SWE_BACK_GAP`` (3.6 um, twice
the rule). The gap was first left to the gcell alignment below, which gave 1.75 and 1.79 um,
and the DRC then found 1,560 NW.b1 markers in bands 1.66 um wide along those two gaps. The
7.2 um for both gaps came out of channel A, whose wires needed the least of its height, so the
outline did not change.

.. list-table::
   :header-rows: 1

   * - Row
     - Orientation
     - Lower edge (um)
     - Pins face
     - W
     - C
     - E
   * - 1
     - R0
     - 1058.00
     - channel A, down
     - bank 0 (slot 0)
     - writer, dispatcher
     - bank 1 (slot 0)
   * - 2
     - MX
     - 811.33
     - channel A, up
     - bank 6 (slot 3)
     - bank 14 (slot 7)
     - bank 7 (slot 3)
   * - 3
     - R0
     - 688.95
     - channel B, down
     - bank 2 (slot 1)
     - bank 12 (slot 6)
     - bank 3 (slot 1)
   * - 4
     - MX
     - 407.22
     - channel B, up
     - bank 8 (slot 4)
     - bank 13 (slot 6)
     - bank 9 (slot 4)
   * - 5
     - R0
     - 280.40
     - channel C, down
     - bank 4 (slot 2)
     - bank 15 (slot 7)
     - bank 5 (slot 2)
   * - 6
     - MX
     - 12.21
     - channel C, up
     - bank 10 (slot 5)
     - regression, output
     - bank 11 (slot 5)

A bank index is ``{slot, line[5]}``, so even banks hold lines 0 to 31 of a row and odd banks
lines 32 to 63. The placement follows three rules.

* The west half of a slot sits in the W column and its east half in the E column at the
  same row, so the two banks of a row face the same channel. The C column holds slots 6 and 7.
* The three rows that a pixel reads (r-1, r and r+1) are three consecutive slots. Slots 0
  to 5 go through the channels in the order A, B, C, A, B, C, so for most rows the three
  banks that are read at once face three different channels, and the read traffic and the
  switching of the read-data registers spread over the array.
* Each channel serves exactly the banks whose pins face it. Channel A serves banks 0, 1, 6,
  7 and 14, channel B banks 2, 3, 8, 9, 12 and 13, and channel C banks 4, 5, 10, 11 and 15.
  The crossbar's default ``CHANNEL_BANKS`` of ``{16'h8C30, 16'h330C, 16'h40C3}`` gives these
  masks for channels C, B and A.

The rows are placed from the channel heights and the back-to-back gap, and then moved by less
than 3 um so that each pin edge lies 0.4 um inside a gcell of the global router (7.2 um) that
is otherwise off the SRAM. A row only ever moves toward its channel, so the gaps between rows 2
and 3 and between rows 4 and 5 end at 3.60 and 8.04 um.
With the pins just past a gcell line, as the R0 rows were at first, the gcell that holds them
lies almost wholly over the SRAM, where Metal2 and Metal3 have no tracks, and every pin of the
row overflows there.

Read select
~~~~~~~~~~~

Each channel's select ANDs its banks' read data with the one-hot select registers and ORs them
into a partial word for each port, and a gate in the port column ORs the three channels' words
into the port data register. Two measures keep that structure in the layout:

* Synthesis reads ``constraints/swe_mapper_synth.sdc``, which keeps the partial words
  (``u_xbar.channel_data``) as nets. Flattened without it, the sixteen-bank OR was regrouped
  across the channels.
* ``flow/swe_mapper/fences.tcl`` holds the joining gates and the data registers of ports 0 and 1
  in a band on the partition side of the west port column, and those of ports 2 and 3 in the east
  one, together with the dispatcher's job output registers of the same partitions. Each band
  is sized at half use (25.0 um wide). Without them the placer pulled the registers, and with
  them the whole select, to channel B of the centre column, and it left the job registers in
  the centre, up to 2.8 mm from the east partitions' pins.

The channels' own selects are not held: bands for them cost both timing and routes.

Tie cells
~~~~~~~~~

Every SRAM has 206 tied inputs (byte masks, the BIST port and ``A_DLY``). Given a tie cell
each, the sixteen SRAMs take 3,296 cells, about 4% of the top's cell area, and they crowd the
pin edge that the read-data registers need. ``flow/swe_mapper/share_ties.tcl`` lets one tie
cell drive up to 8 pins of one level, the Liberty fanout limit, within 40 um of each other along
the pin edge (``SWE_TIE_SHARE_FANOUT``, ``SWE_TIE_SHARE_SPAN``), which leaves 560 tie cells.
The shared cells and their nets are then held from the repair (dont_touch), because the repair
would give each pin its own cell again. Up to release 1.4 the sharing used a span of 12 um
without the hold. It removed 2,032 cells and the repair added 2,032 back (record
swe_mapper-area-1, layout A).

Channels and track counts
~~~~~~~~~~~~~~~~~~~~~~~~~

Metal2 and Metal4 run upright in this kit and Metal1, Metal3 and Metal5 along the strip. Along
a channel the traffic uses Metal3 and Metal5 over the whole channel, halos included. Up to run
27 the global router kept 0.5 of the Metal3 tracks and 0.85 of the Metal5 tracks (and 0.35 of Metal2 and 0.85
of Metal4), so a channel of height h offers about 3.2 h usable tracks along the strip, h in um.
The grid's Metal5 straps over the SRAM rows leave a band of free tracks over every row, but the
router takes little of it: in every run under 15 % of those tracks carried wires while the
channels beside them overflowed.

``make top-route-probe`` counts the global route's wires against the free tracks at each cut
(``flow/swe_mapper/route_cuts.tcl``). The channel heights follow from the largest count in each
channel at 85 % of the router's tracks:

.. list-table:: Wires along the channels in placement run 18
   :header-rows: 1

   * - Channel
     - Worst cut
     - Wires
     - Free tracks, Metal3 and Metal5
     - Router's tracks
     - Height at 85 % (um)
     - Height (um)
   * - A
     - middle of the C column
     - 352
     - 321 and 322
     - 434
     - 129
     - 129.6 (136.8 up to run 27)
   * - B
     - middle of the C to E gap
     - 439
     - 390 and 390
     - 526
     - 161
     - 165.6
   * - C
     - west end of the array
     - 414
     - 356 and 356
     - 481
     - 152
     - 151.2

The wires at such a cut are the read data of four ports (256), the write bus (77), the request
heads (52) and, in channels A and C, the jobs and results that pass between C1 or C6 and the
port columns. Channel B carries six banks' local wires and is the tallest. From run 28 the
global route is given every track (see Routing), so channel A could give up 7.2 um to the gaps
between the back-to-back SRAM rows and still stay above its height at 85 %.

.. list-table:: Upright wires in placement run 18
   :header-rows: 1

   * - Cut
     - Wires
     - Free tracks, Metal2 and Metal4
     - Router's tracks
   * - gap W to C, through rows 4 and 5
     - 219
     - 166 and 166
     - 199
   * - gap C to E, through rows 4 and 5
     - 191
     - 166 and 166
     - 199
   * - west port column, through rows 4 and 5
     - 401
     - 312 and 312
     - 374
   * - east port column, through rows 4 and 5
     - 299
     - 312 and 312
     - 374

The gaps carry the write bus and the addresses to channels B and C, and the port columns carry
the partial read data of channels A and C to their bands. The west gap and the west port column
are over the router's tracks at these cuts. With channel B, they hold most of the overflow that
is left.

Metal5 bands
~~~~~~~~~~~~

Over every SRAM the grid puts two groups of Metal5 straps, each two VDD/VSS pairs of 2 um
straps at a 16 um pitch. One group lies 6 to 32 um from the pin edge and crosses the ``VDD!``
pins, which run from the pin edge to 38.8 um. The other lies 4 to 30 um from the far edge and
crosses the ``VDDARRAY!`` pins, which start at 45.5 um. Both cross the ``VSS!`` pins. Between the
groups a band of 56.8 um (135 tracks) over every SRAM row stays free for the signals that run
along the strip.

Partitions and port columns
---------------------------

P0 and P1 are placed R0 and P2 and P3 MY, so one netlist and one pin order serve all four and
every pin edge faces the array. The partitions route up to Metal4 and use Metal5 only for the
via pads of their grid, so the wires of P0 and P3 and the west-edge ports cross the inner
partitions on Metal5. The floorplan check counts the free Metal5 tracks over P1 and P2
against the nets that cross them, and requires at least twice as many tracks as nets.

Each port column holds the joining OR, the port data registers and the job output registers
of its two ports. The request skid buffers stay beside the arbiters in the centre: held in the
port columns, they put arbitration 2.6 mm from the SRAMs' address pins, which then missed
setup by 1.07 ns (run swe_mapper-budgets-2). The west column also holds the register file, the control port and the reset
synchronizers, next to the ``reg_*`` pins.

Core reset line
---------------

In scan shift, ``test_mode`` bypasses every reset synchronizer, so ``core_rst_n`` reaches each
flip-flop of both levels directly, and the shift-mode constraints bound it at 7.5 ns from the
port. The partition's own reset tree takes 3.2 ns of that from its ``rst_n`` pin at the slow
corner, recovery included (the partition alone keeps 4.296 ns of slack on ``rst_n``). The
partitions' timing views end ``rst_n`` at their synchronizers, so the top's repairs never see
this path, and the placement builds the top's part itself
(``flow/swe_mapper/reset_line.tcl``).

The line is seven ``sg13g2_buf_8`` on sites fixed before the first full placement: one at each
end of the centre beside the near partition's pin, one more at each end for the wire over P1
to P0's pin and over P2 to P3's pin, and three between them, about 0.7 mm apart. The buffers
and their nets are held, so no repair changes them. The top's reset synchronizer and the
test-mode bypass ahead of the top's own reset tree join the line at its middle buffer, so that
the tree spreads from the middle of the centre. The port's wire runs 1.5 mm on Metal5 over P0
and P1 to the first buffer, since the plain channels and the core above and below the
partitions take no cells. A diode (``sg13g2_antennanp``) beside that buffer takes the wire's
antenna charge, because the antenna repair leaves a held net alone.

The flat timing of run swe_mapper-signoff-12 gives this slack on ``core_rst_n`` through each
partition's ``rst_n`` in scan shift at the slow corner:

.. list-table::
   :header-rows: 1

   * - Partition
     - Flat slack (ns)
   * - P0 (``u_corr0``)
     - +3.500
   * - P1 (``u_corr1``)
     - +3.687
   * - P2 (``u_corr2``)
     - +2.552
   * - P3 (``u_corr3``)
     - +2.372

Pins
----

The pin order is written per edge in ``flow/swe_mapper/pins_north.txt``, ``pins_south.txt``
and ``pins_west.txt``. A bus is placed lowest bit first, and each edge's pins are centred on
their span at a fixed pitch.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span
     - Layer
     - Pitch (um)
   * - north
     - ``in_valid``, ``in_ready``, ``in_mark``, ``in_data``
     - over the C column
     - Metal4
     - 10.08
   * - south
     - ``out_valid``, ``out_ready``, ``out_data``
     - over the C column
     - Metal4
     - 20.16
   * - west
     - ``scan_out``, ``scan_in``, ``scan_en``, ``test_mode``, ``ctrl_rst_n``, ``ctrl_clk``,
       ``core_clk``, ``core_rst_n``, ``reg_req``, ``reg_write``, ``reg_ack``, ``reg_addr``,
       ``reg_wdata``, ``reg_rdata``
     - middle of the core height
     - Metal5
     - 8.40

The west pins are on Metal5 because their wires cross P0 and P1 on that layer.

Spare cells
-----------

The top carries spare cells for fixes in the metal layers alone, in groups of the same mix as
the partition's (partition floorplan document, Spare cells): two each of ``sg13g2_nand2_1``,
``sg13g2_nor2_1`` and ``sg13g2_inv_2``, one each of ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_buf_2``, ``sg13g2_mux2_1`` and ``sg13g2_sdfrbpq_1``, with three ``sg13g2_tielo`` and
one ``sg13g2_tiehi`` that tie every input, at most 8 pins to a tie cell. The spare flop's clock
pin is on ``core_clk``, so the top's tree reaches it. ``flow/common/spare_cells.tcl`` adds the
groups after global placement, and the settings under Placement in
``flow/swe_mapper/config.mk`` give the mix, the spacing and the count.

The top's logic stands in the channels, the port columns and the centre slots, not in an even
field, so the grid decides only where to look. A group is put in every 250 um window (23 by 5
over the core) that holds at least 40 placed cells, at the placed cell nearest the window's
centre that is clear of the SRAMs, the partitions, their halos, the keep-out blockages and the
port columns' placement regions. The count is 1 to 2% of about 35,000 placed cells, 350 to 700
spare cells. On the global placement of release 1.2's top the grid gave these counts:

.. list-table::
   :header-rows: 1

   * - Window (um)
     - Groups
     - Spare cells
     - Farthest cell from a group (um, Manhattan)
   * - 200
     - 84
     - 924
     - 213
   * - 250
     - 51
     - 561
     - 280
   * - 300
     - 40
     - 440
     - 295

A 200 um grid splits each channel over more windows than it needs and gives 2.6%. Both 250 and
300 um fit the range, and the top takes 250 um, which puts the count near its middle (1.6% of
35,000 cells) and gives more groups along the channels, where most of the top's binding paths
run. In run swe_mapper-signoff-6 that gives 52 groups, 572 spare cells (52 flops) and 208 tie
cells beside 32,891 placed cells, and every placed cell lies within 276 um of a group. A change
that uses a spare then adds at most about 550 um of wire, 95 fF at the flow's 0.173 fF/um, under
a third of the 0.3 pF limit of a drive-1 cell. A spare on a path that binds must still be timed
with its wire. The spare flops are on no scan chain (integration notes, Scan), and the
floorplan check fails if one of them is found on a chain. They are sinks of the tap of their
region like any register.

From release 1.5 the windows are fixed. ``SPARE_WINDOWS`` names the 52 windows that held a group
in release 1.3, and each of them gets its group whatever the placement, so every later base
layout carries the same set. A named window with no clear placed cell of its own takes the
nearest one outside it, the script stops if a named window gets no group, and the share of
placed cells is reported rather than held to 1 to 2%. No spare is used in release 1.5.

The first trial of the spares, on release 1.2's flow, left the top with setup and recovery
misses of up to 1.2 ns (run swe_mapper-spares-1): the tree builder balanced the 51 spare flops
with the registers and the top's mean arrival moved 0.2 to 0.26 ns later. With the designed
trunk and its balance (`Clock tree`_) the top closes with its spares.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD/VSS pair (um)
     - Where
   * - TopMetal2
     - along the strip
     - 4.0
     - 37.8, the nets 18.9 apart
     - the whole die, pins of the block
   * - TopMetal1
     - upright
     - 2.2
     - 75.6, the nets 37.8 apart
     - outside the partitions
   * - Metal5
     - along the strip
     - 2.0
     - 16.0, two pairs in each of two groups
     - over each SRAM, crossing its Metal4 supply pins
   * - Metal1
     - along the rows
     - 0.44
     - rails
     - under the rows of the top's cells

The partitions' own TopMetal1 straps are their supply pins. A macro grid joins them to the
TopMetal2 straps with vias wherever the two cross. The core grid keeps its TopMetal1 off the
partitions through blockages that stand only while ``pdngen`` runs (``pdn.tcl`` and
``pdn_post.tcl``).

The grid sets the static drop only where current gathers on one Metal1 rail between two
TopMetal1 straps. In release 1.3 that happens at the clock trunk's nodes: the channel's middle
band is a placement keep-out, so the legalizer put seven of the hub's ten drive-16 drivers in
the two rows at the band's upper edge, which share one VDD rail, and the top drops 0.261% there against
release 1.2's 0.119% (target 1.5%). Stacking each node's drivers one to a row pair, in a window
opened in the band, took the trunk off the worst points (0.137% with one column at the hub,
0.122% with two, where the worst point became a logic cell), but none of those layouts closed
its timing, so releases 1.3 and 1.4 keep the trunk of run swe_mapper-signoff-6 (record
swe_mapper-ir-1). Release 1.5 places the drivers of each trunk node in two columns 12 um apart,
one to a row pair in each (`Trunk`_), but the stacking did not hold at the hub. The legalizer
put ``clk_gates_hub``, ``clk_gates_W`` and ``clk_tap_C_regression`` back on one row (y 563.22 um)
at the edge of channel B's middle keep-out, and the top drops 0.177% at worst, on VSS beside the
hub, and 0.149% on VDD (swe_mapper-signoff-10), against the target of 0.13%.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

The kit's rule TM2.bR asks 5 um between a TopMetal2 line wider than 5 um and any line that
runs beside it for over 50 um. Every TopMetal2 line of the top is a 4 um strap and there is no
ring, so the rule has no line to apply to. The floorplan check still measures every wide
TopMetal2 line against its neighbours, so that a later change to the grid can't break it
unseen.

Wire parasitics
---------------

Every stage of the top times its wires as the sign-off does: the kit's nominal values, read at
run time, with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner
(``flow/common/corner_rc.tcl``, partition floorplan document, Wire parasitics). Where the
partition's estimates took one fitted factor, the top's do not. On release 1.2's routed top,
the worst setup paths are long nets driven by drive-1 cells, 100 to 330 fF with slews near
1 ns at the slow corner, where the placement estimate has 0.80 times the sign-off's
capacitance on data nets but 1.22 times on clock nets. A placement factor of 1.17 brought the
mean error of the 100 worst functional endpoints from -0.628 to -0.008 ns, but took the shift
paths from +0.434 to +0.815 ns and some endpoints 2 ns off, so the top keeps the kit's values
at both corners and at global route (factor 1.0). The repairs that decide the top's last
slack run on the routed database, on extracted wires.

Those routed stages extract with the vias' resistance from the technology LEF, 20 ohms for
Via1 to Via4, as the sign-off does; the kit's estimate values give the database a tenth of
that, with which the router read a fifth of the sign-off's wire resistance. Each stage's final
timing reads an extraction of its DEF in OpenROAD with the kit's rules, which equals the
sign-off's net for net. The router's own delay calculation still reads long nets under drive-1
cells as faster than the sign-off's timer does, by up to 0.2 ns on one path, so the last
repair stage takes its list of paths from the sign-off's own timing (`Repair on the routed
database`_). Record swe_mapper-correlation-1 gives the comparison in full.

Clock tree
----------

``core_clk`` enters at the west edge and reaches the four partitions, the sixteen SRAMs and
the top's registers through a trunk of its own, designed from this floorplan, with leaves that
the tree builder builds below each tap. ``ctrl_clk`` has a small tree of its own in the west
port column, where the control port and register file stand, built by the tree builder. The
targets hold at the slow corner on the sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Basis
   * - Spread of the top's registers
     - 200 ps at most
     - a tenth of the tree's own insertion, for a tree that spans 4.3 mm of the strip
   * - Skew between registers that exchange data across a partition's boundary
     - 300 ps at most
     - both levels count their port budgets from their own mean arrival, and the partition
       floorplan keeps every register on a port path within 300 ps of it
   * - Skew between any top register and any partition register, and between an SRAM and
       the registers that feed or read it
     - 500 ps at most
     - the paths between them are registered at both ends and carry at least that slack
   * - Insertion delay to the latest register of either level
     - 2.8 ns at most
     - about 1.3 ns to the clock pins of P2 and P3, the partition's own 1.0 ns, and a margin
       for the balance

Trunk
~~~~~

The partitions' own trees take about 1.0 ns from the pin (the views' ``max_clock_tree_path``),
so their pins must be reached about 1.0 ns before the top's registers, and P2 and P3 lie 4.2
and 4.9 mm from the clock port. The trunk therefore has two runs, both along the middle of
channel B, where the partitions' clock pins also lie (y = 597 um):

- The root driver stands in the west port column at the channel's height. The 1.5 mm from the
  port to it is the board's drive, over P0 and P1. The root feeds the taps of P0 and P1 and the
  express run.
- The express run has one repeater at the middle of the centre column and ends in the east port
  column, where it feeds the taps of P2 and P3. Each of its two spans is about 1.3 mm.
- The hub stands beside the express repeater and feeds two arms of equal length, 864 um each,
  to the middles of the W and E columns, so that both halves of the array start level. The
  hub feeds the taps of the centre column, and each arm the taps of its column and of the port
  column beyond it.

Every trunk and tap cell is ``sg13g2_buf_16``. The taps of P0 and P3 stand in the port columns,
because their pins face plain channels where no cell stands, and drive about 0.75 mm across the
inner partitions. The trunk and the upper levels of every tree are routed on Metal4 and Metal5
(``set_routing_layers -clock`` in ``fastroute.tcl``).

The trunk's nets, which are the ``core_clk`` port net and the output nets of the six trunk
nodes (root, express, express_east, hub, W and E), carry a rule of double spacing at the default width
(``TRUNK_2S``, ``create_ndr -spacing *2`` and ``assign_ndr -net``), which keeps a free track on
each side of them. The taps, the gate feeds and the leaves keep the default rule. In the trial
layouts of record swe_mapper-tree-1 the sign-off's timing left the 26 trunk, tap and gate-feed
nets without parasitics, with and without a rule of double width and spacing. The record of
the wire rule case, swe_mapper-ndr-1, showed that the net names lost them and the rule did not.
Each net carried exactly the name of the buffer that drives it, which a Verilog netlist can't
hold, and the timer took the net's nodes for that buffer's pins. The trunk's nets end in
``_net``, which keeps them apart from its instance names. The rule keeps the default width
because the kit's extraction rules hold one width for each layer, so the sign-off would read a
wider wire at the default width's resistance and capacitance, while it reads the doubled
spacing as drawn.

Where the trunk script puts several drivers at one place, the hub's drive-16 cells above all,
it stacks them in two columns 12 um apart (``SWE_CLOCK_STACK_COLUMN``), one to a row pair in
each column, to keep them off a single supply rail (see `Power grid`_). They are placed, not fixed, and the
detailed placer legalizes them with the logic, so they can move again. In run
swe_mapper-signoff-10 it put ``clk_gates_hub``, ``clk_gates_W`` and ``clk_tap_C_regression``
back on one row (y 563.22 um) at the edge of channel B's middle keep-out, and the worst IR point
lies beside them.

The slew target is the sign-off's, 150 ps at every register's clock pin at the typical corner.
The drive-16 trunk cells keep the spans of 1.3 mm well under it, and the leaves, at most 8 sinks
within 60 um, set the slew at the pins: the largest is 63 ps in run swe_mapper-signoff-6.

Taps and gated branches
~~~~~~~~~~~~~~~~~~~~~~~

The top's sinks are grouped by where they stand: each port column, and in each SRAM column
each of the three channels, with the writer and the regression slots of the centre column as
groups of their own, 13 taps in all. An SRAM joins the tap of the channel its pins face, with
the registers that feed and read it. Each tap driver stands beside its trunk node, and the tree
builder builds the leaves below it, at most 8 sinks and 60 um to a leaf, 80 ps of skew inside a
tap, and no wire rule of its own (``-apply_ndr none``).

The seventeen clock gates (each bank's read gate and the divider's) take longer than a tap's
leaves: the gate itself, then a tree for its 64 registers. Their feeds therefore start one
level higher, at the express repeater, and stand beside it, one feed for each column's gates.

Balance
~~~~~~~

The structure leaves the branches within about 1 ns of each other, from the small taps near
the trunk to the gated branches and the outer partitions. A driver left with more than 8 loads
by the tree builder first has its loads split among new buffers beside them. Right after the
tree is built, the balance step (``clock_balance.tcl``) measures the mean clock arrival of each
branch, a tap's ungated registers or a gate's registers, and of each partition's registers as
its pin's arrival plus its view's insertion at the pin's slew. It puts ``sg13g2_buf_2`` cells,
about 0.1 ns each, ahead of every branch head more than 50 ps earlier than the latest top
branch, a partition's tap too. The partitions do not set that target, because the placement's
estimate of their 0.75 mm tap wires put them up to 0.7 ns later than the routed extraction did.

The placement's estimates put the long trunk and tap wires up to 0.5 ns away from the routed
extraction, so the repair stage on the routed database measures the branches again on the
extraction, with the vias' resistance from the technology LEF. There the target is the latest
top branch, or the latest partition less a lead of 150 ps that the partitions may keep, and
each early branch takes as many pads as bring it nearest the target at 125 ps a pad, up to six
a round, routing and extracting again after each round. In run swe_mapper-signoff-6 the
branches started between 2.093 and 2.566 ns (late, derated arrivals) and ended between 2.518
and 2.638 ns after two rounds.

Levels
~~~~~~

A register behind a tap passes the root, the express repeater, the hub, an arm (W and E
columns and the port columns only), its pads, the tap and two to four leaf levels. A gated
register passes the root, the express repeater, the gate feed, its pads, the gate and two or
three levels. A partition's pin passes the root, or the root and both express repeaters, its
pads and the tap.

``make check-skew`` measures every target on the sign-off's extraction of the routed top and
the routed partition at each corner, adding the partition's own insertion at the slew that its
pin sees to the top's arrival at that pin, and ``make clock-insertion`` gives each kind of sink
its range. The clock figures of the base top of runs swe_mapper-signoff-6 and -8, which built the same
layout, slow corner, sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Designed trunk
   * - Top registers (ns)
     - 2.471 to 2.815
     - 2.371 to 2.497
   * - Spread of the top's registers (ns)
     - 0.344
     - 0.126
   * - Latest register of either level (ns)
     - 2.815
     - 2.567 (in ``u_corr3``)
   * - Partition clock pins (ns)
     - 1.483 to 1.560
     - 1.356 to 1.444
   * - Skew at a partition's ports, worst (ns)
     - 0.164
     - 0.093
   * - Top against partition registers, worst (ns)
     - 0.372
     - 0.195
   * - SRAM against the registers that feed or read it, worst (ns)
     - 0.244
     - 0.139
   * - Buffers and inverters in the tree
     - 1,375
     - 1,186, with 26 trunk and tap drivers and 136 pads

Record swe_mapper-tree-1 follows the layouts that led to this form. The typical and fast
corners keep every target too (spread 0.133 and 0.136 ns).

The constraints set no slew limit on clock paths, so ``make check-clock-slew`` reports the check
as not applicable at both levels; the sign-off holds the clock pins to 150 ps at the typical
corner.

Routing
-------

Signals are routed on Metal2 to Metal5. The placement sees the flat capacity cuts of
``fastroute.tcl`` (0.65 on Metal2, 0.5 on Metal3, 0.15 above), which spread the cells and keep
Metal2 and Metal3 free for their pins. Global routing is given every track
(``route_layers.tcl``), and the column gaps carry no rows, so no supply rail and no via stack
from Metal1 to the TopMetal1 straps stands in them.

The global route of run 27 ended 2,418 tracks over the capacity that it was given, 1,550 of
them in three columns of gcells: the ones that hold the west and east edges of the gap between
columns C and E and the east edge of the gap between W and C. The cuts there were by region,
none in the gaps and 0.45 on Metal2 and 0.2 on Metal3 elsewhere, and a region's cut also
lowered the horizontal capacity of the gcells on its edge to 13 tracks, where the channels'
wires cross into the gaps about 30 to a gcell. A routing of the same placement with the cut
on Metal2 alone still overflowed at those edges, and one without any region gave 36 tracks.
With even cuts, 0.1 on Metal2 or Metal4 overflowed the gaps' upright wires, most where the
supply rails of the gap's rows climbed to a TopMetal1 strap (20 tracks in place of 28). Run 28
takes the rows out of the gaps and gives global routing the whole capacity, and ends with no
overflow.

.. list-table:: Routing in runs 27 and 28
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 28
   * - Global route, tracks over the given capacity
     - 2,418
     - 0
   * - Detailed route violations
     - 0
     - 0
   * - Wire length
     - 5.56 m
     - 5.63 m
   * - Antenna violations after repair
     - 0
     - 0

Diodes at the partitions
~~~~~~~~~~~~~~~~~~~~~~~~

The partition's abstract has no antenna areas, so the router can't see the gates behind its
input pins. Before global routing, ``partition_diodes.tcl`` puts an ``sg13g2_antennanp`` on
the row in front of each partition input pin, in the plain channel (416 diodes), and one beside
every top gate that a partition output drives (about 240). The plain channels' blockages turn
soft once the diodes stand in them, because no global placement follows. The kit's antenna
deck, with a driver counted only where it is joined below the metal being judged, then runs
over the merged GDS (``make check-antenna``).

The partition's abstract cuts its obstructions back to its pins. Written as they were, the
partition's own wires into its pins ran on into the pin shapes, and the router reported 21
spacing faults at the pins of the mirrored partitions where the layout joins the two shapes
in one piece.

Repair on the routed database
-----------------------------

``make top-eco`` repairs the routed top as a stage of its own and writes the result as the
flow's ``eco`` variant. The stage first balances the clock branches on the extracted wires
(`Clock tree`_), then splits every wire over 1.5 mm with a buffer, and then repairs limits,
setup and hold on extracted wires, routing and extracting again after each round and undoing a
round that makes things worse. It extracts with the rules' capacitance scaled by 1.12, as the
sign-off's slow corner scales it, and the cuts' resistance from the technology LEF, and aims at
0.15 ns of setup and 0.08 ns of hold.

The stage's own timer still reads slew along a long resistive wire far better than the
sign-off does: on run 28 a read-data wire of 1.77 mm from a channel's select to the west port
column carried 1.53 ns of slew by the stage's reading and 2.56 ns by the sign-off's, so the
stage met a path that the sign-off missed by 0.065 ns. ``make top-fix`` therefore times the
repaired top with the sign-off itself (slack and electrical checks only, about a minute),
upsizes every cell on a path that misses setup, puts a buffer halfway along each wire into a
pin over its slew limit, and routes the changed nets. Since release 1.3 it also upsizes the
cells of every path under 0.1 ns of setup slack and puts a buffer ahead of every register input
under 0.04 ns of hold slack at the fast corner, which keeps release 1.2's slack (0.050 and
0.035 ns) in hand. It writes the ``fix`` variant, from which
the flow writes the final report, DEF, netlist and GDS into ``build/swe_mapper/final/``. On run
28 it upsized 21 cells and inserted one buffer, and the sign-off then read setup +0.078 ns and
hold +0.086 ns with no pin over a limit.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Reason
   * - ``in_*``, both directions
     - 2.7 ns against the mean clock arrival
     - requirement, abutting displacement estimator
   * - ``out_*``, both directions
     - 3.0 ns
     - requirement, abutting scan converter
   * - ``reg_*``, both directions, on ``ctrl_clk``
     - 10 ns, 20 fF load
     - requirement, system controller at the far end of the die
   * - ``scan_in``, ``scan_out`` in functional mode
     - 1.0 ns on the clock of their chain
     - the ports carry nothing, and the far partition's chain end lies 4.3 mm from the west edge
   * - ``scan_in``, ``scan_out`` and every other port in shift
     - 10 ns of the 40 ns period
     - a quarter period each way for the tester's pins and probes
   * - partition ports
     - 4.0 ns outside the partition on the job ports, read data and ready inputs, 5.0 ns on
       the read requests, results and the scan chain ends in functional mode
     - the partition floorplan document derives each one. The top's synthesis, flow and
       repairs time the partitions through budget views, so that the top keeps inside each
       budget, and ``make check-budgets`` holds the flat layout to them
   * - crossings between ``core_clk`` and ``ctrl_clk``, resets
     - 7.5 ns, set_max_delay with no hold check
     - one core period keeps the held words settled before the synchronized level
   * - static IR drop
     - 1.5 % at the top
     - half of the 3 % per rail, the partition has the other half

Checking the floorplan
----------------------

Run ``make check-floorplan`` after placing both levels. It reads the placed databases and the
flow settings of the partition and of the top and prints one line for each item.

.. list-table::
   :header-rows: 1

   * - Item
     - Level
     - Passes when
   * - utilization
     - both
     - cell area over the free area, at the first placement, is within 3 points of 58 %
       (partition) or 52 % (top)
   * - routing_layers
     - both
     - ``MAX_ROUTING_LAYER`` is Metal4 (partition) or Metal5 (top)
   * - scan_chains
     - both
     - 2 chains in the partition, 11 at the top: chains 0 to 7 reach their partition's
       ``scan_in`` pin, chains 8 and 9 run on ``core_clk`` and chain 10 on ``ctrl_clk``
   * - scan_flops
     - both
     - every scan flip-flop lies on exactly one chain and no flip-flop lacks scan
   * - spare_flops
     - both
     - no spare flip-flop (``spare_*``) lies on a chain
   * - partition_chains
     - top
     - every partition's ``scan_out`` reaches its ``scan_out`` port
   * - pin_sides
     - both
     - each top port lies on the edge of its pin order, and the partition's signal pins share
       one edge
   * - macro_orientation
     - top
     - SRAMs are R0 or MX, partitions R0 in the west half and MY in the east half
   * - sram_halos
     - top
     - the pin-escape halo of every SRAM (``SWE_PIN_ESCAPE``, 7.56 um) is covered by a hard
       placement blockage and holds no cell
   * - channels
     - top
     - every plain channel beside a partition is at most 25 um wide
   * - metal5_tracks
     - top
     - the free Metal5 tracks over P1 and over P2 are at least twice the nets that cross them
   * - topmetal2_spacing
     - top
     - no TopMetal2 line wider than 5 um runs over 50 um beside another closer than 5 um

``make check-floorplan-fault`` turns one SRAM to R90 and moves ``in_valid`` to the west edge in
a copy of the placed top, and passes only if the check then fails on both.
