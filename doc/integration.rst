Integration notes
=================

``swe_mapper`` is a hard block that maps shear-wave speed in the back end of a
point-of-care ultrasound processor. It takes displacement traces from the displacement
estimator on its north edge, keeps eight depth rows in sixteen SRAMs, correlates each pixel
against its lateral neighbours in four correlator partitions (``u_corr0`` to ``u_corr3``),
and sends one speed, confidence and position word per pixel to the scan converter on its
south edge. A control port on the west edge sets it up. It is built in IHP SG13G2 for
133.33 MHz at the slow corner (1.08 V, 125 C).

The ports, registers and handshakes are specified in the interface document. These notes
give what you need to place the block in the chip, connect it and bring it up. Every figure
below names the run that measured it. The run records are in ``runs/``. The figures of run
swe_mapper-signoff-4 (``make signoff`` from a clean checkout of commit 6232aaf, release 1.1)
describe release 1.1's layout; run swe_mapper-signoff-5 (commit 0e8d0ad, release 1.2) rebuilt
that layout with the same figures and applied release 1.2's ECO to its top. Run
swe_mapper-signoff-6 built release 1.3's new layout of both levels, and run swe_mapper-signoff-8
(commit 4bb755e, release 1.3) built the same layout again and applied the same ECO with the
route of release 1.3. Run swe_mapper-signoff-9 (commit 0f9c36f, release 1.4) rebuilt release
1.3 byte for byte and made release 1.4's change in the metal layers on it. Run
swe_mapper-signoff-10 (commit 1647086, release 1.5) built release 1.5's new
layout of both levels, run swe_mapper-signoff-11 (commit 475b9d6, release 1.6) built the
partition again and release 1.6's new top, and run swe_mapper-signoff-12 (commit 2d70454,
release 1.7) built the partition again and release 1.7's new top. Their figures describe the
block where a figure names them, and the sections below give what each release changed.

Release 1.7
-----------

Release 1.7 lays the top out again with a held line of buffers that carries ``core_rst_n``
from its port to the four partitions (floorplan document, Core reset line). The RTL, the
function and the partition's layout are release 1.6's, and ``ID`` still reads 0x5357_0304
with 4 lag lanes. What changed for you:

- Scan shift. ``core_rst_n`` reaches every flip-flop of both levels within the shift
  constraints' 7.5 ns, with 2.372 ns to spare at the slow corner (``u_corr3``), so the flat
  timing passes in both modes and at both corners (swe_mapper-signoff-12).
- The top's netlist, SPEF, GDS and views, all new (``make views``), and every layer of the
  top's masks. The partition's GDS is release 1.5's layout.
- The top's clock tree is built again, so derive the windows of `Balance of the chip's tree`_
  again from the port margins of run swe_mapper-signoff-12. The scan chains keep release 1.6's
  lengths.

In run swe_mapper-signoff-12 the top has setup +0.209 ns and hold +0.095 ns, and the partition
+0.729 ns and +0.078 ns. The workload takes 101.1 mW, the top holds 537,766 um² of its own
cells, and the top's static IR drop is 0.226% (swe_mapper-signoff-12).

Release 1.6
-----------

Release 1.6 mends the control port's crossing around the resets and lays the top out again
from the changed RTL. The partition's RTL and flow are release 1.5's, and its layout gives the
same figures (swe_mapper-signoff-11). What changed for you:

- The control port's timing. An access takes about five ``ctrl_clk`` and six ``core_clk``
  cycles, 140 ns at the rated clocks, one ``ctrl_clk`` cycle and one ``core_clk`` cycle more
  than before (interface document, Halt on error, gives the edges). A controller that waits
  for ``reg_ack`` needs no change.
- The resets. ``reg_ack`` can still rise at the first two ``ctrl_clk`` edges after
  ``core_rst_n`` falls, for an access that the core domain had performed, and the reset then
  clears what such a write set. ``core_rst_n`` must span 3 ``ctrl_clk`` cycles while an access is
  in progress, ``ctrl_rst_n`` at least 40 ns, and the controller must lower ``reg_req`` during
  ``ctrl_rst_n`` (`Resets`_). ``ID`` still reads 0x5357_0304 with 4 lag lanes.
- The top's netlist, SPEF, GDS and views, all new (``make views``), and the top's masks: every
  layer of the top changes, base layers included. The partition's GDS is release 1.5's layout.
- The top's clock and scan chains: the ``ctrl_clk`` chain holds 74 flip-flops in place of 72
  (``busy`` and ``launch`` of the control port), and the top's tree is built again, so derive
  the windows of `Balance of the chip's tree`_ again from the port margins of run
  swe_mapper-signoff-11.

In run swe_mapper-signoff-11 the top has setup +0.111 ns and hold +0.069 ns, and the partition
+0.729 ns and +0.078 ns. The workload takes 100.8 mW, the top holds 543,084 um² of its own
cells, the least margin of the partition's port budgets is 0.619 ns and the top's static IR
drop 0.221% (swe_mapper-signoff-11). The mean arrival at the top's registers is 2.574 ns at the
slow corner.

Release 1.5
-----------

Release 1.5 lays out both levels again from RTL that holds release 1.4's function, so the block
behaves as release 1.4 at every port and register (``ID`` reads 0x5357_0304 with 4 lag lanes).
The RTL now gates the clocks of register groups that hold their value on most cycles
(specification, Clocks, resets and scan), and the placement and routing of both levels are new.
What did not change for you: the ports, the pins and their order, the outline in the LEF, the
partition budgets, the registers, the function, the modes and the clocks. What changed:

- Power and cell area. The workload takes 100.6 mW (swe_mapper-signoff-10) against release
  1.4's 122.4 mW. The top holds 539,886 um² of its own cells (swe_mapper-signoff-10) against
  545,886 um², and each partition 441,877 um² (swe_mapper-signoff-10) against 457,791 um².
- The timing views. The Liberty views of every corner are written from the new layout, and so
  are the antenna areas of the LEF's pins.
- The netlist, the SPEF and the GDS, all new. Take them with the other views from
  ``build/swe_mapper/views/`` (``make views``), since release 1.5 has no ECO'd top.
- The masks. Every cell is placed again, so every layer changes, the base layers included, and
  the release needs a full mask set.
- The clock. The partition's tree and the top's leaves are built again for the new registers
  and gates, so the insertion delay and the port margins are new. The mean arrival at the top's
  registers is 2.528 ns at the slow corner (swe_mapper-signoff-10) against 2.430 ns in releases
  1.3 and 1.4. Derive the windows of `Balance of the chip's tree`_ again from the port margins of run
  swe_mapper-signoff-10 before you balance your tree against this release.
- The scan chains, which hold new flip-flops and no spare (`Scan`_). Your scan patterns for every
  chain change.

Both levels keep release 1.3's spare groups in the same windows, 24 in each partition and 52 at
the top, and no spare is used. Their places are new, and the Spare cells document lists them.
The changes inside the layout (shared tie cells at the SRAMs, the clock trunk's spacing rule and
driver stacks, and the partition's repair margin and clock leaves) are described in the
Top-level floorplan and Correlator partition floorplan documents. Note that the driver stacks
did not hold at the trunk's hub. The legalizer put ``clk_gates_hub``, ``clk_gates_W`` and
``clk_tap_C_regression`` back on one row (y 563.22 um) at the edge of channel B's middle
keep-out, and the top's worst IR drop is still beside the hub.

In run swe_mapper-signoff-10 the top has setup +0.121 ns and hold +0.085 ns, and the
partition +0.729 ns and +0.078 ns (swe_mapper-signoff-10). The least margin of the partition's
port budgets is 0.343 ns and the top's static IR drop 0.177% (swe_mapper-signoff-10), against
release 1.4's
0.278 ns and 0.260%.

The ECO views of releases 1.2 and 1.4 no longer build on main, because ``rtl/`` now holds both
changes and the ECO rules (``eco-views`` and the other ``eco-*`` rules, ``mask-diff`` and
``release13-same``) and their sign-off configurations were removed. To build those views again,
run ``make signoff`` from a clean checkout of the release's commit: 0e8d0ad for release 1.2,
4bb755e for release 1.3 and 0f9c36f for release 1.4.

Release 1.4
-----------

Release 1.4 adds ``CTRL`` bit 1, ``halt_on_error``, and sets the ``ID`` version to 0x03
(``ID`` reads 0x5357_0304 with 4 lag lanes). While ``halt_on_error`` is 1 and a bit of
``ERRORS`` is set, the block stops taking beats and issuing pixels as with ``enable`` at 0
(interface document, Halt on error, which also gives how to go on after a halt). At its reset
value the block does what release 1.3 does, apart from the ``ID`` version and the read-back of
``CTRL`` bit 1. Write ``CTRL`` as a whole, since a write sets both bits.

The change was made in the metal layers alone, from the spare cells of release 1.3's released
top (``eco/error_halt/``): 18 spare cells are used, and no cell is added, removed, moved or
resized. What did not change for you: the ports, the pins and their order, the LEF, the
outline, the clock tree, the port budgets, the partition and its views, and the function at
the registers' reset values. What changed:

- The netlist, the SPEF and the GDS of the top. Take the views of release 1.4 from
  ``build/eco/error_halt/views/`` of a checkout of commit 0f9c36f, whose
  ``make eco-views ECO_NAME=error_halt`` writes them.
- The masks. The GDS of release 1.4 differs from release 1.3's on Metal2, Metal3, Metal4,
  Via1, Via2 and Via3 alone, so the change needs those six masks (``make mask-diff`` of commit
  0f9c36f, step ``halt-masks`` of its ``make signoff`` in run swe_mapper-signoff-9). Every
  base layer, Metal1, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are release
  1.3's.
- Scan chain 9, which is one flip-flop longer (`Scan`_).

Release 1.3
-----------

Release 1.3 lays out both levels again from the same RTL, constraints and function: the ports,
the pins and their order, the outline, the port budgets, the registers and the ``ID`` value
(0x5357_0204, version 0x02) are release 1.2's, and release 1.2's ``CONF_MIN`` is applied again
as the same ECO on the new top. What changes for you:

- The views. Take them from ``build/eco/confidence_threshold/views/`` of a checkout of commit
  4bb755e (``make eco-views``) as for release 1.2; the partition's and the top's timing views
  now come from the sign-off's own extraction.
- The clock. ``core_clk`` reaches the block's registers through a trunk designed from the
  floorplan (floorplan document, Clock tree), and the insertion delay at the clock pin is
  lower and tighter than in release 1.2 (`Clocks`_).
- Spare cells. Both levels carry groups of spare gates and flip-flops with their inputs tied,
  for a later fix in the metal layers alone. The spare cells document lists every one by name,
  cell and place; a metal-only change picks from that set.

In run swe_mapper-signoff-8 the ECO'd top has setup +0.126 ns and hold +0.095 ns
(release 1.2: +0.050 and +0.035 ns), the partition +1.290 and +0.083 ns (+0.905 and +0.083 ns),
and the top's registers take the clock within 0.136 ns of each other, the latest register of
either level at 2.557 ns. The top's static IR drop is 0.260% against release 1.2's 0.119%
(ideal supplies at the top straps, as before); its worst point is the hub of the clock trunk at
the centre of channel B. Power in the workload is 122.4 mW against 118.6 mW. The least margin
of the partition's port budgets is 0.278 ns (0.453 ns in release 1.2), with every port
inside its budget. The margins at the block's own ports changed with the new layout: take the
windows for your tree from `Balance of the chip's tree`_, derived again for release 1.3.

Release 1.2
-----------

Release 1.2 adds the register ``CONF_MIN`` at 0x0024 and sets the ``ID`` version to 0x02, so
software can tell it from release 1.1 (``ID`` reads 0x5357_0204 with 4 lag lanes). At its
reset value 0 ``CONF_MIN`` masks no pixel, and the block sends what release 1.1 sent. The
change was made as an ECO on release 1.1's routed top (``eco/confidence_threshold/``): the
partition, the ports, the pins and their order, the outline, the placement of every release
1.1 cell, the clock tree and the TopMetal1 and TopMetal2 grid are as release 1.1 built them,
which the ECO's sign-off holds with its ``[frozen]`` check, and the port budgets are met as
before. What changes for you is the register, the ``ID`` value and the views: take the GDS,
LEF, Liberty, netlist, SPEF and SDC of release 1.2 from ``build/eco/confidence_threshold/views/``
of a checkout of commit 0e8d0ad (``make eco-views``), not from ``build/swe_mapper/views/``,
which stays release 1.1's.

In run swe_mapper-signoff-5 the ECO'd top keeps release 1.1's setup (+0.050 ns) and hold
(+0.035 ns), its IR drop (0.119%) and its skew between levels (0.159 ns at the ports, 0.304 ns
overall), and leaves 0.453 ns at the least of its budget margins (0.454 ns before). Its power
in the workload is 118.6 mW against 118.5 mW. The ECO added 205 cells and removed 89, moved
none, and routed 635 nets again.

Outline and neighbours
----------------------

The block is a strip of 5644.32 x 1190.70 um (4.74 to 1), placed unrotated (R0) with its
long side running west to east. The displacement estimator abuts the north edge and the
scan converter abuts the south edge, and the pins that they meet sit over the middle of the
strip. Neither neighbour gives up area, so there is no routing channel between them and the
block. The control port,
both clocks, both resets and the scan ports come in on the west edge. The east edge has no
signal pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
     - Layer
   * - North
     - Displacement estimator, abutting
     - ``in_valid``, ``in_ready``, ``in_mark[7:0]``, ``in_data[63:0]``
     - Metal4
   * - South
     - Scan converter, abutting
     - ``out_valid``, ``out_ready``, ``out_data[31:0]``
     - Metal4
   * - West
     - Chip routing from the system controller, the clock tree and the tester
     - ``reg_*``, ``core_clk``, ``ctrl_clk``, ``core_rst_n``, ``ctrl_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - Metal5
   * - East
     - none
     - none
     -

The block uses every routing layer over its whole area: signals on Metal1 to Metal5, and its
power grid on Metal5 over the SRAMs, TopMetal1 and TopMetal2. Route no chip wire across it.

The block needs no keep-out outside its outline. Its standard cells and SRAMs stay 10.08 um
inside the west and east edges and 11.34 um inside the north and south edges, and its
outermost TopMetal2 straps lie 15.46 um inside the north edge and 18.34 um inside the south
edge. So an abutting neighbour only has to keep its own rules at its own edge. The kit's
TopMetal2 rule TM2.bR (5 um beside a line wider than 5 um over more than 50 um) can't be
broken across the north and south edges for that reason. It applies to your supply straps
where they meet the block's at the west and east edges (see `Power`_).

Pins
----

The pins of both levels are placed from pin order files, bus bits lowest first and at a
fixed pitch. The coordinates of every pin are listed in the Pin coordinates document, which
``scripts/pin_table.py`` generates from the routed DEF of each level. Run ``make pin-table``
after a rebuild of the layout. The pin columns are placed from the pin orders and the
outline alone, so a rebuild that moves macros or adds cells leaves them in place, but check
the table after every rebuild all the same.

.. list-table:: Top-level pins
   :header-rows: 1

   * - Edge
     - Order
     - Pins
     - Pitch (um)
     - Span (um)
   * - North, west to east
     - ``in_valid``, ``in_ready``, ``in_mark[0:7]``, ``in_data[0:63]``
     - 74
     - 10.08
     - x = 2469.60 to 3205.44
   * - South, west to east
     - ``out_valid``, ``out_ready``, ``out_data[0:31]``
     - 34
     - 20.16
     - x = 2499.84 to 3165.12
   * - West, south to north
     - ``scan_out[0:10]``, ``scan_in[0:10]``, ``scan_en``, ``test_mode``, ``ctrl_rst_n``,
       ``ctrl_clk``, ``core_clk``, ``core_rst_n``, ``reg_req``, ``reg_write``, ``reg_ack``,
       ``reg_addr[0:15]``, ``reg_wdata[0:31]``, ``reg_rdata[0:31]``
     - 111
     - 8.40
     - y = 134.40 to 1058.40

The north and south columns are centred over the middle SRAM column, where the trace writer
and the regression stand. Every signal pin shape is 0.72 um deep and 0.20 um wide, and sits on
the die edge. Your abutting neighbours must put their matching pins at the same x positions.

Each partition is 703.68 x 1058.40 um and has all of its signal pins on one edge, which faces
the bank array. P0 and P1 are placed unmirrored, so their pins face east. P2 and P3 are
mirrored about the y axis (MY, written FN in DEF), so their pins face west. The partition's
pins are on Metal3 at a pitch of 4.20 um, from y = 63.00 to 772.80 um in its own
coordinates, with the clock at y = 529.20 um.

.. list-table:: Partition pins, south to north
   :header-rows: 1

   * - Group
     - Order
   * - Results
     - ``res_data[0:31]``, ``res_valid``, ``res_ready``, four empty slots
   * - Read data
     - ``rd_data[0:63]``, ``rd_data_valid``, four empty slots
   * - Clock, reset and test
     - ``scan_out[0]``, ``scan_in[0]``, ``test_mode``, ``rst_n``, ``clk``, ``scan_en``,
       ``scan_in[1]``, ``scan_out[1]``, four empty slots
   * - Read requests
     - ``rd_req_ready``, ``rd_req_valid``, ``rd_req_bank[0:3]``, ``rd_req_addr[0:7]``, four
       empty slots
   * - Jobs
     - ``job_ready``, ``job_valid``, ``job_line[0:5]``, ``job_slot_above[0:2]``,
       ``job_slot_centre[0:2]``, ``job_slot_below[0:2]``, ``job_energy_min[0:15]``

.. list-table:: Partition instances in the top
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Lower left (um)
     - Pin edge
   * - ``u_corr0``
     - P0
     - N
     - 10.08, 68.04
     - east
   * - ``u_corr1``
     - P1
     - N
     - 733.92, 68.04
     - east
   * - ``u_corr2``
     - P2
     - FN
     - 4206.72, 68.04
     - west
   * - ``u_corr3``
     - P3
     - FN
     - 4930.56, 68.04
     - west

Port timing
-----------

The block is timed with these budgets at its pins, taken from its locked limits and, for the
scan ports, from its sign-off configuration. Each figure is the external share of the clock
period: for an input, the latest arrival after the clock edge, and for an output, the setup
that the receiver needs before the next edge. Every budget
counts from the block's mean register arrival on that clock, not from the clock pin (see
`Clocks`_). Minimum delays are 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Load on outputs
     - Reason
   * - ``in_valid``, ``in_data``, ``in_mark``, ``in_ready``
     - ``core_clk``
     - 2.7 ns
     - 10 fF
     - The displacement estimator abuts the north edge.
   * - ``out_valid``, ``out_data``, ``out_ready``
     - ``core_clk``
     - 3.0 ns
     - 10 fF
     - The scan converter abuts the south edge.
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``ctrl_clk``
     - 10 ns
     - 20 fF
     - The system controller is at the far end of the die.
   * - ``scan_in``, ``scan_out``, functional mode
     - the clock of the chain
     - 1.0 ns
     - 10 fF
     - The ports carry nothing in this mode, and the far partition's chain end lies 4.3 mm
       from the west edge.
   * - Every port in scan shift
     - the clock of the port
     - 10 ns of 40 ns
     - 10 fF
     - A quarter of the period each way for the tester's pins and probes.

Every input is timed as driven by ``sg13g2_buf_4``. Each valid/ready interface moves a beat
when valid and ready are both high at the pins at a rising edge. The block drives ``in_ready``
and ``out_valid`` from registers and takes ``out_ready`` straight to its output register, so
``out_ready`` is the one input that reaches logic ahead of a register. No combinational path
runs from an input to an output.

The released top of run swe_mapper-signoff-8 leaves these margins at the ports (``make
port-margins``: the ECO'd top timed as the sign-off times it, on the sign-off's extraction of
each corner). They are what remains of each budget once the block's own paths and the clock
uncertainty (0.25 ns setup, 0.05 ns hold) are counted. The sixteen ``reg_wdata`` bits above 15
reach no register and are not timed.

.. list-table:: Worst slack at the ports (ns)
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``in_*`` inputs
     - +1.097
     - +0.425
     - +3.154
     - +0.128
   * - ``in_ready``
     - +3.485
     - +0.583
     - +4.138
     - +0.196
   * - ``out_ready``
     - +0.228
     - +0.583
     - +2.749
     - +0.188
   * - ``out_valid``, ``out_data``
     - +2.906
     - +0.547
     - +3.722
     - +0.180
   * - ``reg_*`` inputs
     - +7.821
     - +0.641
     - +9.059
     - +0.217
   * - ``reg_ack``, ``reg_rdata``
     - +7.612
     - +0.701
     - +8.995
     - +0.245

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Scan shift
     - Source
   * - ``core_clk``
     - 133.33 MHz (7.5 ns)
     - 25 MHz
     - The chip's core clock, shared with the displacement estimator (four times the
       33.33 MHz beamformed sample rate)
   * - ``ctrl_clk``
     - 50 MHz (20 ns)
     - 25 MHz
     - The system controller's clock, asynchronous to ``core_clk``

The two clocks may have any phase and frequency relation. ``ctrl_clk`` may stop or change its
frequency while no access is in progress. Only synchronized levels and held words cross
between them inside the block. There is no separate scan clock. In scan shift
both clock ports are driven at 25 MHz.

``core_clk`` enters at the west edge and reaches the four partitions' clock pins, the sixteen
SRAMs and the top's registers through a trunk along the middle of the strip, with the tree
builder's leaves below each tap (floorplan document, Clock tree). Each partition has its own
tree from its ``clk`` pin. ``ctrl_clk`` has a small tree in the west port column. The insertion
delay below is the rising-edge arrival from the clock pin, midway between the early and late
derated values, on the sign-off's extracted parasitics of release 1.3's ECO'd top in run
swe_mapper-signoff-8 (``make clock-insertion``, which adds the partition's own tree at the slew
that its pin sees and holds the latest register of either level to 2.8 ns).

.. list-table:: Insertion delay from the clock pin (ns)
   :header-rows: 1

   * - Sinks
     - Slow
     - Typical
     - Fast
   * - ``core_clk``, 3,936 top registers (52 of them spare flip-flops), min to max
     - 2.351 to 2.487
     - 1.498 to 1.631
     - 1.014 to 1.151
   * - ``core_clk``, top registers, mean
     - 2.430
     - 1.569
     - 1.084
   * - ``core_clk``, 16 SRAM clock pins
     - 2.316 to 2.482
     - 1.471 to 1.607
     - 1.000 to 1.121
   * - ``core_clk``, 4 partition clock pins
     - 1.348 to 1.434
     - 0.842 to 0.956
     - 0.567 to 0.682
   * - ``core_clk``, the partitions' 17,880 registers, pin and own tree
     - 2.367 to 2.557
     - 1.483 to 1.679
     - 0.997 to 1.181
   * - ``ctrl_clk``, 72 registers, min to max
     - 0.829 to 0.839
     - 0.516 to 0.528
     - 0.339 to 0.351
   * - ``ctrl_clk``, mean
     - 0.833
     - 0.520
     - 0.343

Release 1.2's top registers took the clock between 2.471 and 2.815 ns at the slow corner, and
its partitions' pins at 1.483 to 1.560 ns. ``make check-skew`` holds the skew between the
levels to the floorplan document's targets; on the ECO'd top of run swe_mapper-signoff-8, at the
slow corner:

.. list-table:: Skew between the levels, slow corner (ns)
   :header-rows: 1

   * - Partition
     - At its data ports (target 0.30)
     - Against every top register (target 0.50)
   * - ``u_corr0``
     - 0.082
     - 0.122
   * - ``u_corr1``
     - 0.091
     - 0.120
   * - ``u_corr2``
     - 0.064
     - 0.142
   * - ``u_corr3``
     - 0.086
     - 0.206

Balance of the chip's tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the block's mean register arrival, so your tree must bring
``core_clk`` to the displacement estimator's and the scan converter's interface registers at
the same moment as it reaches the block's registers. That is the arrival at the ``core_clk``
pin plus the mean insertion delay (2.430, 1.569, 1.084 ns at the slow, typical and fast corners in run
swe_mapper-signoff-8; 2.598, 1.678 and 1.157 ns in release 1.2). A neighbour clock that arrives later than that eats into the block's input setup and
output hold margins, and one that arrives earlier eats into input hold and output setup. From
the port margins above (run swe_mapper-signoff-8, ``make port-margins``), the neighbours'
interface registers must be clocked within these windows around the block's mean arrival:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ns)
     - Latest (ns)
     - Bound set by
   * - Slow
     - -0.425
     - +0.228
     - ``in_data`` hold, ``out_ready`` setup
   * - Typical
     - -0.239
     - +0.321
     - ``in_data`` hold, ``out_data`` hold
   * - Fast
     - -0.128
     - +0.180
     - ``in_data`` hold, ``out_data`` hold

Release 1.1's windows were -0.542 to +0.624 ns at the slow corner and -0.213 to +0.235 ns at
the fast corner: release 1.3's layout brings ``out_ready`` within 0.228 ns of its setup budget
at the slow corner and the data ports closer to their hold budgets, so the windows are
narrower. Note that the block's insertion delay falls by more than half between the slow and the fast
corner. If your tree's delay to the neighbours tracks the corners differently, build the
difference into the window at each corner. ``ctrl_clk`` has the same rule against the system
controller's registers, with a window of -0.217 to +0.245 ns at the fast corner, but the
controller's 10 ns budgets leave far more room for wire.

Resets
------

Both resets are active low, asserted asynchronously and released through two-flop
synchronizers inside the block. The top synchronizes ``core_rst_n`` and ``ctrl_rst_n`` once
each, and each partition synchronizes ``core_rst_n`` itself, so the reset reaches the
partitions raw. The interface document (Resets) gives the exact rules.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles (30 ns), with the clock running, and 3 ``ctrl_clk`` cycles
       (60 ns) while a control access is in progress
     - Every core register returns to its reset value: the ring is emptied, maps in progress
       are lost and ``enable`` returns to 0. ``in_ready`` and ``out_valid`` are low from the
       assertion until at least one cycle after the synchronized release. ``reg_ack`` can
       still rise at the first two ``ctrl_clk`` edges after the assertion for an access that
       the core domain had performed, and the reset then clears what a write of that kind
       has set. Any other access that is not yet acknowledged waits and is performed once
       after the release.
   * - ``ctrl_rst_n``
     - 4 ``ctrl_clk`` cycles (80 ns) and at least 40 ns, with the clock running
     - The control port returns to idle and ``reg_ack`` falls. The core domain runs on and
       keeps its register values. A cut access takes effect in full or not at all. Lower
       ``reg_req`` during the reset, since a request that is high after the release is a new
       access.

You may assert the resets in any order and together. In scan shift ``test_mode`` bypasses
every reset synchronizer, so the reset ports reach the flip-flops directly, within the shift
constraints' 7.5 ns at every flip-flop of both levels (swe_mapper-signoff-12).

Scan
----

The block has full scan in eleven chains. In scan shift, drive ``scan_en`` and ``test_mode``
to 1 and both clock ports at 25 MHz. In functional mode both must be 0. No chain crosses a
clock domain, so no lock-up latch is needed.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flip-flops each
     - Release 1.4
     - Runs through
   * - 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 2,225 on the even chains, 2,224 on the odd ones (swe_mapper-signoff-12)
     - 2,223
     - The partitions, two chains each (``u_corr0`` on chains 0 and 1, ``u_corr1`` on 2 and
       3, and so on)
   * - 8, 9
     - ``scan_in[9:8]``, ``scan_out[9:8]``
     - ``core_clk``
     - 1,944 and 1,943 (swe_mapper-signoff-12)
     - 1,946 and 1,939
     - The top level
   * - 10
     - ``scan_in[10]``, ``scan_out[10]``
     - ``ctrl_clk``
     - 74 (swe_mapper-signoff-12)
     - 72
     - The control side of the control port

The lengths are those that ``make scan-flush`` traced and flushed on the routed netlists of
run swe_mapper-signoff-12, and release 1.4's those of run swe_mapper-signoff-9. The longest
chain needs 2,225 shift cycles, 89.0 us at 25 MHz (swe_mapper-signoff-12). The shift constraints
give the tester 10 ns of the 40 ns period at each scan port, and the top's sign-off of run
swe_mapper-signoff-12 passes shift setup with 0.745 ns and hold with 0.095 ns to spare
(swe_mapper-signoff-12).

Release 1.5 changes the chains. Each partition has three new flip-flops (``busy_history`` of
the peak search, which keeps its stage gate open for three cycles after a search) and the top
one (``settled`` of the crossbar, which keeps the port gates open after reset), and they are on
the chains like every other register. ``CONF_MIN`` and ``halt_on_error`` are now plain
registers of the RTL, which the stitch orders by place with the rest. Since both levels are
placed again, the order of every chain is new, and your scan patterns for every chain change.
Release 1.6 adds ``busy`` and ``launch`` of the control port to chain 10, which holds 74
flip-flops, and places the top again, so the order of chains 8 to 10 is new once more
(swe_mapper-signoff-11). The partitions' chains are release 1.5's.

The spare flip-flops at both levels (``spare_*``, see the floorplan documents, Spare cells) are
on no chain again. Their scan enable and scan data pins are tied low and their reset is tied
off, so they take no part in shift or capture, and the chain lengths above do not count them.
Release 1.4 held ``halt_on_error`` in one of the top's spare flip-flops and joined it to chain 9
(``make eco-scan-flush ECO_NAME=error_halt`` in commit 0f9c36f). Release 1.5 uses no spare.

Assert both resets after scan and before functional use, since every flip-flop, ``CTRL`` and
``ERRORS`` among them, keeps the values that the patterns shifted in.

Power
-----

The block's supply pins are its TopMetal2 straps, 31 for ``VDD`` and 31 for ``VSS``. Each is
4.0 um wide and runs the full length of the die, from x = 0 to 5644.32 um. The pairs repeat
every 37.8 um, with ``VDD`` centred at y = 39.24 + 37.8k um and ``VSS`` at
y = 20.34 + 37.8k um for k = 0 to 30. Inside the block the TopMetal2 straps feed TopMetal1
straps outside the partitions, Metal5 straps over the SRAMs that cross the SRAMs' Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and the partitions' own TopMetal1 straps,
which are the partitions' supply pins.

TopMetal2 is the kit's top metal and the block covers its whole area, so the chip grid can
only reach the straps at their ends. Continue your TopMetal2 straps into the block's at the
west and the east edge, at the same y positions, and feed both ends of every strap. Where you
widen them beyond 5 um, keep 5 um between neighbours (TM2.bR), which allows up to 13.9 um
for each strap at this pitch.

The static IR drop limit is 3% per rail, shared as 1.5% for the top level and 1.5% for the
partitions. Each level's sign-off measures its drop with ideal supplies over its own supply
pins, which at the top are the whole TopMetal2 straps.

.. list-table:: Static IR drop in run swe_mapper-signoff-4
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
     - Limit
   * - Top, from the TopMetal2 straps
     - 0.119% (1.43 mV)
     - 0.085% (1.02 mV)
     - 1.5%
   * - Partition, from its TopMetal1 straps
     - 0.057% (0.68 mV)
     - 0.088% (1.05 mV)
     - 1.5%

The drop along the TopMetal2 straps themselves is not in these figures. As an estimate, at
the workload's 118.5 mW at 1.2 V (99 mA, or 3.2 mA a strap, drawn evenly along its 20.5 ohm
at 0.0145 ohm per square), a strap fed at both ends adds 8.2 mV (0.68%) at its middle and one
fed at one end adds 33 mV (2.7%). Fed at both ends, the top stays within its 1.5% with its
measured drop added. Fed at one end, it does not. Your own drop to the ends of the straps
comes on top of all of this.

The workload of run swe_mapper-signoff-4 dissipates 118.5 mW at the typical corner, of which
each partition takes 22.9 mW from its own run. This is an estimate: the activity comes from a
simulation without cell delays, so glitch power is left out, and no other corner was run.

Partition budgets
-----------------

One partition netlist is placed four times at different distances from the bank array, so the
partition is closed against budgets at its pins and the top is timed flat across both levels.
The budgets come from the partition's sign-off configuration. Each is the time that the top
takes of the period outside the partition, and it counts from the mean clock arrival at the
partition's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Top's share
     - Reason
   * - ``job_*``, ``rd_data*``
     - both
     - 4.0 ns of 7.5 ns
     - The top's end of each port is a register in the port column on the partition's side, a
       job output register or a port data register.
   * - ``rd_req_ready``, ``res_ready``
     - both
     - 4.0 ns of 7.5 ns
     - A register of the request skid buffer or result FIFO drives each.
   * - ``rd_req_valid``, ``rd_req_bank``, ``rd_req_addr``, ``res_valid``, ``res_data``
     - both
     - 5.0 ns of 7.5 ns
     - The request skid buffers and the result FIFOs sit in the centre, up to 2.0 mm from the
       pins, and take each beat through their input logic.
   * - ``scan_in*``, ``scan_out*``
     - functional
     - 5.0 ns of 7.5 ns
     - The chain ends carry nothing in this mode. They run straight to the west-edge scan
       ports, up to 4.9 mm, behind the top's own 1.0 ns.
   * - ``scan_in*``, ``scan_out*``
     - scan shift
     - 15 ns of 40 ns
     - The tester's 10 ns and the same wire.
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - both
     - none
     - Driven by the top's buffers like the data ports.

Every port is driven by ``sg13g2_buf_4`` and loaded with 10 fF when the partition is timed
alone. Whatever the top adds to that (its wire's load on the partition's port buffers, a
slower edge at an input, the skew between its registers and the partition's mean arrival)
counts in the top's share. The partition floorplan document derives each budget and gives
the partition's own needs.

The top keeps its share because its synthesis, flow and repairs time each partition with a
budget view, the partition's Liberty view with every budgeted port's late arc lengthened by
the slack that the port leaves under its budget. If you rebuild the partition, rebuild its
views (``make partition-views``) before the top.

The Partition budgets against flat slack document lists, for every port group in each of the
four placements, the budgets, the largest share that the top takes, and the worst slack of the
partition alone, of the top with the partition's timing view, and of the flat design.
``scripts/budget_table.py`` generates it from the flat timing (``make budget-table`` after
``make flat-timing FLAT_TOP=final``). ``make check-budgets`` fails where the top takes more
than its share at any budgeted port, in any placement, mode or corner, and is part of
``make signoff``. In run swe_mapper-signoff-4 the check passes: at all 150 budgeted ports, in
every placement, mode and corner, the top keeps inside its share, with 0.454 ns to spare at the
least (``res_data[10]`` of ``u_corr0``, scan shift at the slow corner), and no port that passes
alone fails flat. The flat design keeps setup +0.050 ns and hold +0.035 ns at worst.

Sign-off state
--------------

.. list-table::
   :header-rows: 1

   * - Level or check
     - Run
     - Result
   * - ``swe_correlator``, release 1.7
     - swe_mapper-signoff-12
     - SIGNOFF OPEN with the pending list (27 passed, cell area goal open). Not signed off
   * - ``swe_mapper``, release 1.7
     - swe_mapper-signoff-12
     - SIGNOFF OPEN with the pending list (27 passed; the control mutants, the cell area goal
       and the levels check, which reads the partition's open verdict, open). Not signed off.
       The control mutants meet their bar with the port cycle regression (16 or 15 of 20,
       record swe_mapper-mutants-2), and their pending row is removed; without it they rest on
       the command's analysis of one survivor (record swe_mapper-mutants-1)
   * - The project's own checks, release 1.7
     - swe_mapper-signoff-12
     - Pass, and each fails its fault run (the port properties' from commit ea5c249, run on
       the same build)
   * - ``swe_correlator``, release 1.5
     - swe_mapper-signoff-10, and ``signoff run --release`` on its build
     - SIGNOFF OPEN with the pending list (28 passed, cell area goal open); release bars fail
       on that goal alone. Not signed off
   * - ``swe_mapper``, release 1.5
     - swe_mapper-signoff-10, and ``signoff run --release`` on its build
     - 29 passed; fails on its cell area goal and on the levels check, which reads the
       partition's open verdict. Not signed off
   * - The project's own checks, release 1.5
     - swe_mapper-signoff-10
     - Pass, and each fails its fault run
   * - ``swe_correlator``
     - swe_mapper-signoff-4, and ``signoff run --release``
     - SIGNOFF PASS (28 passed), release bars passed (29 passed)
   * - ``swe_mapper``
     - swe_mapper-signoff-4, and ``signoff run --release``
     - SIGNOFF PASS (30 passed), release bars passed (31 passed)
   * - The project's own checks (floorplan, scan flush, four-state, read latency, port
       properties, TopMetal2 spacing, stricter antennas, clock-path slew, skew between levels,
       flat timing, partition budgets, hand-off views)
     - swe_mapper-signoff-4
     - Pass, and each fails its fault run
   * - ``swe_mapper_confidence_threshold``, release 1.2's ECO'd top
     - swe_mapper-signoff-5, and ``signoff run --release``
     - SIGNOFF PASS (31 passed), release bars passed (32 passed)
   * - The project's own checks on the ECO'd top, and the equivalence of its netlist with the
       patched synthesis
     - swe_mapper-signoff-5
     - Pass, and each fails its fault run

Run swe_mapper-signoff-5 is ``make signoff`` from a clean checkout of commit 0e8d0ad, release
1.2; it rebuilt both levels of release 1.1 with run swe_mapper-signoff-4's figures and passed
their sign-offs again. Run swe_mapper-signoff-4 is ``make signoff`` from a clean checkout of
commit 6232aaf, release 1.1. Release 1.0 is commit 220660b. ``signoff/pending`` lists the two items that stay open:
the bench's run time (73 to 86 s against 40 s, limited by the design's own simulation speed),
and the latest top register, which arrives 0.015 ns after the floorplan document's 2.8 ns on
the sign-off's extraction (see `Clocks`_). Layer density and a second placement seed were not
run.

The power (typical corner only, no glitch power), the drop along the TopMetal2 straps and
the partition's own clock tree (read with the flow's extraction) are estimates. Two results
rest on abstracts. The top's DRC sees the partitions and SRAMs as black boxes, and each
partition passes DRC in its own sign-off. The top's sign-off times each partition through its
Liberty view, and the flat timing confirms those paths with both levels' netlists and
parasitics.

Bring-up
--------

After both resets are released, program the block through the control port and enable it
last. An access is a four-phase request and acknowledge on ``ctrl_clk``.

#. Read ``ID`` (0x0000). Bits 31:16 read 0x5357, bits 15:8 the version (0x02 for release 1.2)
   and bits 3:0 the correlators' lag lanes.
#. Write ``PITCH_RATE`` (0x0008), the lateral pitch over the slow-time sample period in
   mm/s.
#. Write ``ENERGY_MIN`` (0x000C), the window energy threshold.
#. From release 1.2, write ``CONF_MIN`` (0x0024) if speeds of low confidence are to be sent
   as 65535. Its reset value 0 masks nothing.
#. Write 1 to ``CTRL.enable`` (0x0004). The block then takes beats and dispatches pixels.

The block takes no beat while ``enable`` is 0. ``PITCH_RATE``, ``ENERGY_MIN`` and ``CONF_MIN``
can be changed later, and a change applies from the next pixel that reaches the step that reads it. Read
``ERRORS`` (0x0014) to see marker errors, and write 1 to a bit to clear it.

Hand-off views
--------------

``make views`` writes the block's views for chip integration into ``build/swe_mapper/views/``
from the routed and repaired layout, and ``make check-views`` checks them against it. Both run
in ``make signoff``, and from release 1.5 these are the release's views. Releases 1.2 to 1.4
took theirs from the ECO'd top, through ``make eco-views`` and ``make eco-check-views`` into
``build/eco/NAME/views/`` with the same files below. Those rules are held by the releases'
commits (0e8d0ad, 4bb755e and 0f9c36f) and no longer by main. In run swe_mapper-signoff-5
every port of release 1.2's slow, typical and fast views lies within 7.9 ps of the ECO'd top.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Use
   * - GDS
     - ``swe_mapper.gds``
     - Assembled layout, with the four partitions' and the sixteen SRAMs' layouts merged
   * - LEF
     - ``swe_mapper.lef``
     - Abstract for chip placement and routing: 108 signal pins on Metal4 and 111 on Metal5,
       ``VDD`` and ``VSS`` on TopMetal2, Metal1 to Metal5 closed over the core, TopMetal1 and
       TopMetal2 as drawn. Every signal pin states its antenna gate or diffusion area.
   * - Liberty
     - ``swe_mapper_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing model of the functional mode, each corner written in a session of its own from
       the routed SPEF of that corner
   * - Netlist
     - ``swe_mapper.v``
     - Gate-level Verilog as routed, with scan, the partitions and SRAMs as instances
   * - SPEF
     - ``swe_mapper_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics of the top level at each extraction corner, from the sign-off's extraction
   * - SDC
     - ``swe_mapper_func_*.sdc``, ``swe_mapper_shift_*.sdc``
     - Constraints at the block's pins for each mode and corner, with the budgets resolved

The abstract's antenna areas tell your router how each port is protected. Of the 141 input
pins in run swe_mapper-signoff-4, 55 reach a diode inside the block and state their diffusion
area, and 70 state only the gate area that they reach, so your wire into them must keep the
kit's ratio on its own. The 16 unread bits of ``reg_wdata`` reach no gate. The 78 outputs
state their drivers' diffusion area.

Read the Liberty views with these rules in mind:

* The setup and hold tables carry the 5% OCV derate. The clock-to-output tables carry none,
  and no table carries clock uncertainty. Time the block in the chip with
  ``set_timing_derate -early 0.95 -late 1.05`` on its delays, or its clock to output reads
  about 150 ps early at the slow corner.
* Each port has arcs only to the clock of its own budget: ``in_*``, ``out_*``, scan chains 0
  to 9 and ``core_rst_n`` to ``core_clk``, and ``reg_*``, chain 10 and ``ctrl_rst_n`` to
  ``ctrl_clk``. ``scan_en`` and ``test_mode`` have no arcs, because the functional mode holds
  them at 0.
* The views describe functional mode only. In scan shift the scan ports are timed as the shift
  constraints say, both clocks at 40 ns and 10 ns for the tester each way, from the netlist,
  the SPEF and ``swe_mapper_shift_*.sdc``.

``make check-views`` compares every port's setup, hold and clock to output in each view with
the routed top, timed on the same SPEF at 0.05 ns input slew and 10 fF load. The tolerance of
each figure is the table's interpolation bound plus 1 ps plus 0.2 ps for each ps of input slew,
11.4 to 15.2 ps in all in run swe_mapper-signoff-4, where the largest difference is 7.9 ps
(setup of ``reg_addr[2]`` at the slow corner). The setup tables drift by 0.13 ps for each ps of data slew even at their
own grid points (13 ps at 0.1 ns), which the tolerance covers. The check also recounts each
pin's antenna areas from the kit's cell data, finds the partitions and SRAMs in the GDS, and
reads the written SDC back to the same worst slacks. Its fault run damages a copy of each view
and must see the check fail.

Known limits
------------

* The measurable delay at one lateral offset is at most 7 samples. Slower waves are fitted
  from the nearer offsets, and a pixel with fewer than two usable offsets reports speed
  65535 and confidence 0.
* Speed saturates at 65535 mm/s. A fit through exactly two offsets reports confidence 0.
* The correlators have 4 lag lanes. The workload measures one pixel every 403.8
  ``core_clk`` cycles (about 25 ms per map), which is 201.9 cycles scaled to 8 lanes against
  the target of 300.
* After a marker error, ``in_ready`` stays low until the pixels of earlier complete maps
  have been sent, so a stalled scan converter also stalls the input. Pixels of the
  abandoned map whose results were taken in the cycle of the error or just after it can
  still be sent, within 8 cycles of the bad beat (interface document, Marker errors).
* A pixel is sent only once the row below it is complete. If the input stops in the middle
  of a map, the last complete row waits for the next one.
