Correlator partition floorplan
==============================

The correlator partition ``swe_correlator`` is hardened once and placed four times at the top:
P0 and P1 unmirrored west of the bank array, P2 and P3 mirrored about the y axis (MY) east of
it. Its signal pins all lie on the edge that faces the array, which is the east edge of the
unmirrored partition. It routes signals on Metal2 to Metal4, takes its supply on TopMetal1
straps, and leaves Metal5 to the top except for the small via pads of its grid.

Outline
-------

The outline is the synthesized cell area with the scan flops and the scan enable tree added,
at the starting utilization of 58%. The clock tree and timing repair come on top of that, so
the routed partition ends near 67%, which Metal2 to Metal4 can still route. The figures come from the
synthesis of the full RTL at ``LAG_LANES`` = 4, the lane count that comes nearest the
plan's estimate of 17,000 cells (18,878 cells at 4 lanes, 22,103 at 8).

.. list-table::
   :header-rows: 1

   * - Step
     - Area (um²)
     - Basis
   * - Synthesized cells
     - 352,286
     - 18,878 cells, 4,446 of them flops
   * - Scan flops
     - 64,511
     - 4,446 flops, each 14.51 um² larger as its scan twin (``sg13g2_dfrbpq_1`` to
       ``sg13g2_sdfrbpq_1``)
   * - Scan enable tree
     - 6,266
     - scaled from 6,467 um² (577 ``sg13g2_buf_2`` and 85 ``sg13g2_buf_4``) for 4,614 loads at
       8 lanes to 4,471 loads at a fan-out of 8
   * - Sum
     - 423,063
     -
   * - Core at 58%
     - 729,419
     -

The core is 1050.84 um high (278 rows of 3.78 um), close to the height of the bank array, and
so 694.08 um wide (1,446 sites of 0.48 um), 729,369 um². The die adds 4.80 um at each side and
3.78 um at the top and bottom for the pins and the grid's ends, so it is 703.68 by 1058.40 um.

The plan expected about 2,850 flops and an outline of 0.55 by 1.05 mm. The RTL has 4,446 flops,
mostly in the peak search (which keeps the sums of all 16 lags and a snapshot of them) and the
sample store, so the outline is 0.14 mm wider. Note that the four placements then need about
0.6 mm more of the strip than the plan allows.

After placement the cells take 430,673 um², 59% of the core (run place-3 in runs/). The clock
tree and the repair after it bring this to 447,547 um², 61.4%, in the routed partition (run
route-1 in runs/), well under the 67% allowed for.

Pins
----

Every signal pin is on Metal3 on the east edge, 4.20 um apart (ten Metal3 tracks). The clock
pin is at the middle of the edge, at y = 529.20 um, and the column runs from y = 63.00 um to
y = 772.80 um. The order, south to north, is in ``flow/swe_correlator/pin_order.txt``:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Reason
   * - Results
     - ``res_data[31:0]``, ``res_valid``, ``res_ready``
     - The regression lies at the south of the array.
   * - Read data
     - ``rd_data[63:0]``, ``rd_data_valid``
     - From the port data registers in the port column.
   * - Clock, reset, test
     - ``scan_out[0]``, ``scan_in[0]``, ``test_mode``, ``rst_n``, ``clk``, ``scan_en``,
       ``scan_in[1]``, ``scan_out[1]``
     - The clock enters at the middle, so that its tree is balanced across the partition.
   * - Read requests
     - ``rd_req_ready``, ``rd_req_valid``, ``rd_req_bank[3:0]``, ``rd_req_addr[7:0]``
     - Toward the request skid buffers in the port column.
   * - Jobs
     - ``job_ready``, ``job_valid``, ``job_line``, ``job_slot_above``, ``job_slot_centre``,
       ``job_slot_below``, ``job_energy_min``
     - The dispatcher lies at the north of the array.

Groups are four pitches apart. Each pin has a buffer next to it except the clock, which the
tree takes, the scan enable, which its own tree takes, and the twelve ``rd_data`` bits that
rounding never reads (bits 2:0 of each sample). Because P2 and P3 are mirrored about the y axis, the same order
holds from south to north at every placement, and only the edge changes.

Power grid and layers
---------------------

The cells take their supply from Metal1 rails, 0.44 um wide, on every row boundary. TopMetal1
straps, 2.20 um wide, run north to south in pairs of VSS and VDD every 75.60 um, the first VSS
strap 18.90 um from the core's west edge and each VDD strap 37.80 um east of its VSS strap. The
straps are the partition's supply pins, and the top joins them from its TopMetal2 straps. Each
strap meets each rail of its net through a stack of vias, which leaves a pad on each of Metal2
to Metal5.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the partition
     - Seen by the top
   * - Metal1
     - rails, cell pins
     - closed over the core
   * - Metal2 to Metal4
     - signal routing, via pads
     - closed over the core
   * - Metal3
     - also the signal pins on the east edge
     - pins
   * - Metal5
     - via pads only, 1.93 by 0.62 um, every 7.56 um under each strap
     - the pads as drawn
   * - TopMetal1
     - supply straps
     - supply pins

Of the 2,521 Metal5 tracks across the partition's height (0.42 um pitch), 1,684 clear every
via pad at the layer's width and spacing (0.20 and 0.21 um). The top's wires from P0 and P3 and
from the west-edge ports cross P1 and P2 on these tracks, so the abstract keeps the pads as
drawn rather than a Metal5 obstruction.

The partition's share of the static drop is 1.5% of the supply. A rail carries its row's current
at most 37.8 um to the nearest strap of its net.

Scan
----

Every flop is swapped for its scan twin after the floorplan and before the grid. After a first
global placement the flops are stitched into two chains by place: chain 0 takes the southern
half of the flops and chain 1 the northern half, each starting at the band next to the
middle of the partition, where its scan pins are, and winding outwards in bands of 15.12 um.
The stitch replaces the RTL's tie on ``scan_out``. The reset synchronizer's first stage is
always followed in its chain by its second stage, so no chain ends on it. The scan enable
drives every scan flop and the test enable of every clock gate, and gets a tree of its own that
groups loads by place, at most 8 to a buffer. It changes only when scan shift starts and ends,
and shift runs at 40 ns, so the tree is built of ``sg13g2_buf_1`` and ``sg13g2_buf_2``
(``SCAN_ENABLE_BUFFERS``). They take 1,455 um² less than release 1.4's ``sg13g2_buf_2`` and
``sg13g2_buf_4``, and the shift setup slack falls from 4.754 to 4.041 ns (record
swe_correlator-area-1).
The spare flip-flops (see Spare cells) are added after the stitch, so they lie on no chain and
their scan data and scan enable pins stay tied low. The floorplan check, CI's scan check of the
placed database and the scan flush count them apart from the scan flops and fail if one of them
is found on a chain; ``make partition-spare-chain-fault`` puts a spare flop at the end of chain 0
of a copy of the placed database and sees CI's scan check fail by its name.

Spare cells
-----------

The partition carries spare cells, so that a later fix can be made in the metal layers alone.
``flow/common/spare_cells.tcl`` adds them in groups after global placement, through the flow's
``POST_GLOBAL_PLACE_TCL`` hook, and detailed placement legalizes them with the rest of the
logic. The mix, the spacing and the windows are flow settings (``SPARE_CELLS``,
``SPARE_SPACING``, ``SPARE_WINDOWS``).

Each group holds the gates that synthesis uses most in this design, an AND-OR and an OR-AND
gate among them, with a multiplexer and the design's own scan flop:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - Tied inputs
   * - ``sg13g2_nand2_1``
     - 2
     - 4
   * - ``sg13g2_nor2_1``
     - 2
     - 4
   * - ``sg13g2_a22oi_1``
     - 1
     - 4
   * - ``sg13g2_o21ai_1``
     - 1
     - 3
   * - ``sg13g2_inv_2``
     - 2
     - 2
   * - ``sg13g2_buf_2``
     - 1
     - 1
   * - ``sg13g2_mux2_1``
     - 1
     - 3
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 3 low (``D``, ``SCD``, ``SCE``), 1 high (``RESET_B``)

The 24 low inputs of a group are tied to three ``sg13g2_tielo`` and ``RESET_B`` to one
``sg13g2_tiehi``, because the Liberty fanout limit of 8 lets a tie cell drive at most 8 pins.
A group is then 15 cells and 183 um². The flop's clock pin is on ``clk``, so the clock tree
reaches it and no register is left without a clock, and its ``Q`` is left open. The gates and
tie cells are kept by dont_touch, so that repair leaves them as they are. The flops are not,
because the tree builder can't connect the clock pin of a dont_touch instance.

The count is 1 to 2% of the partition's 20,821 placed cells, 208 to 416 spare cells or 19 to 37
groups. A grid of 200 um windows over the core (4 by 6) gets a group in every window that holds
at least 40 placed cells, at the placed cell nearest the window's centre that is clear of
macros, hard blockages and placement regions. That gives 24 groups, 264 spare cells (1.3%) with
96 tie cells, and 4,399 um² (runs swe_mapper-spares-1 and swe_mapper-signoff-6).

From release 1.5 the windows are fixed. ``SPARE_WINDOWS`` names release 1.3's 24 windows, every
window of the grid, and each of them gets its group whatever the placement, so every later base
layout carries the same set. In the layouts of record swe_correlator-area-1 the rule of at
least 40 placed cells lost the group of the north-east window twice, with a denser placement
and with clock gating in synthesis. A named window with no clear placed cell of its own takes the
nearest one outside it, and the script stops if a named window gets no group. With fixed
windows the script reports the share of placed cells and no longer stops on it. After global
placement every cell lies within 200 um (Manhattan) of a group, so a change that uses a spare adds at most about 400 um of
wire, there and back. At the flow's wire capacitance of 0.173 fF/um that is 69 fF, under a
quarter of the 0.3 pF limit of a drive-1 cell, so any spare can drive it without a repeater.
A 150 um grid would give 35 groups (1.8%), which this partition does not need with its 1.29 ns
of setup slack at sign-off (run swe_mapper-signoff-6). Every spare cell is listed with its place in the Spare cells
document, which ``make spare-table`` writes from the routed layouts.


Timing budgets
--------------

Each budget is the time that the top takes of the period outside the partition, as an input
or output delay in the partition's constraints, with 0 ns as the least delay for hold. The
partition keeps the rest, less the 0.25 ns of setup uncertainty. Every figure holds for the
farthest of the four placements.

.. list-table::
   :header-rows: 1
   :widths: 20 10 9 61

   * - Ports
     - Mode
     - Top's share
     - Reason
   * - ``job_*`` inputs, ``job_ready``
     - both
     - 4.0 ns
     - The top's end of every job port is a job output register in the port column on the
       partition's side, under 0.75 mm of repeated wire from the pin of P0 or P3, and
       ``job_ready`` reaches nothing at the top but that register's valid bit. The partition
       needs up to 1.02 ns from or to its register at the pin, and 2.30 ns for ``job_valid``,
       which reaches the skid buffer's control ahead of its register.
   * - ``rd_data*``
     - both
     - 4.0 ns
     - The port data registers sit in the port columns, under 0.75 mm from the pins. The
       partition needs up to 0.80 ns.
   * - ``rd_req_valid``, ``rd_req_bank``, ``rd_req_addr``, ``res_valid``, ``res_data``
     - both
     - 5.0 ns
     - The request skid buffers sit beside the arbiters in the centre and the result FIFOs in
       the regression, up to 2.0 mm from the pins, and each takes the beat through its input
       logic. Held in the port columns, the skid buffers would lengthen arbitration to the
       SRAMs' address, the top's binding path, to 2.6 mm. The partition needs up to 0.71 ns
       from its output registers.
   * - ``rd_req_ready``, ``res_ready``
     - both
     - 4.0 ns
     - A register of the skid buffer or FIFO drives each. The partition needs up to 2.20 ns,
       because each reaches its sender's logic ahead of a register.
   * - ``scan_in``, ``scan_out``
     - func
     - 5.0 ns
     - The chain ends carry nothing in this mode but keep their arcs. They run straight to the
       west edge, up to 4.9 mm for P3, and the top's own scan ports take 1.0 ns outside the
       die. The partition needs up to 1.06 ns.
   * - ``scan_in``, ``scan_out``
     - shift
     - 15.0 ns
     - The tester takes 10 ns of the 40 ns period at the top's scan ports and the same wire
       as in functional mode follows.
   * - ``rst_n``
     - both
     - ``set_max_delay 7.5 -ignore_clock_latency``, no hold check
     - The reset is asynchronous. The synchronizer times its release in functional mode, and
       in shift the tester changes it only with the clock stopped.

The partition's needs are taken from its routed layout at the slow corner (port slack under
these budgets, run swe_mapper-signoff-4).

How the budgets are counted
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The delays refer to the mean clock arrival at the partition's registers, which the
constraints take from the built tree (``at_mean_arrival``). Alone, the partition sees every
input driven by ``sg13g2_buf_4`` and every output loaded with 10 fF, and both modes derate
cells and nets by 5% early and late. Everything else belongs to the top's share: its wire
and cells, the load that its wire puts on the partition's port buffers and the slew that it
hands to the input buffers, and the difference between the top's register arrival and the
partition's mean, the skew between the levels. So at any port the top's share is the budget
plus the partition's slack alone minus the flat slack, and the flat slack must never be below
the slack alone.

The top keeps its side by timing the partitions with budget views during its synthesis, flow
and repairs. A budget view is the partition's Liberty view with each budgeted port's late arc
lengthened by the slack that the port leaves under its functional budget, so the top sees at
every pin exactly the time that the budget gives it. ``make check-budgets`` compares the flat
and budgeted slack of every budgeted port in all four placements, both modes and both
corners, and fails where the top takes more than its share.

Clock tree
----------

The clock enters at the middle of the east edge, and the farthest register sits near a west
corner, about 694 um across and 525 um along the partition. The tree is built to two targets
at the slow corner:

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Basis
   * - Skew between registers
     - 150 ps at most
     - 2% of the 7.5 ns period. The port budgets count from the mean arrival, and every
       register on a port path must lie within 300 ps of it, so 150 ps leaves half of that for
       routing and the corners.
   * - Insertion delay
     - 1.2 ns at most
     - About 1.2 mm of repeated clock wire and up to nine levels of buffers from the pin to the
       farthest leaf. The top balances its port-column registers to this latency, so a shorter
       tree costs the top less hold repair.

Leaves take at most 8 sinks each, because the Liberty fanout limit of 8 binds the tree as
well, and a leaf cluster spans at most 150 um. The registers behind each clock gate lie far
apart, and leaves of 60 um, as up to release 1.4, held about 4 sinks each, so the tree of run
swe_mapper-signoff-6 had 1,414 buffers and inverters. With leaves of 150 um the layouts of
record swe_correlator-area-1 built about 800. The skew target is given to the tree builder as
its bound (``-max_skew 0.15``), with buffers and inverters to choose from: given no list, it
built a tree of buffers alone once the budgets changed, and the mean arrival rose to 1.56 ns.
Timing is repaired only after the tree, once the constraints
are read again, because the port budgets move to the mean clock arrival when the tree is
built. Hold is repaired with 80 ps in hand at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Figure (routed, sign-off's extraction, run swe_mapper-signoff-6)
     - Slow
     - Typical
     - Fast
   * - Mean clock arrival at the registers (ns)
     - 1.141
     - 0.716
     - 0.477
   * - Skew at the registers (ns)
     - 0.099
     -
     -
   * - Port skew (ns)
     - 0.049
     -
     -

On the same extraction, timed alone with the clock port's driving cell, the partition's
registers take the clock between 1.092 and 1.190 ns at the slow corner (``make correlation``),
inside both of its targets. Release 1.2's tree read 1.101 ns and 0.107 ns on the flow's
extraction. The 24 spare flip-flops are sinks of this tree like any register.

In run swe_mapper-signoff-10 the tree has 921 buffers and inverters and 36 clock gates.
Note that the clock gates are reached well before the last register, so the tree's own report
of skew reads about 1 ns there, while the arrivals at the registers spread by 99 ps in run
swe_mapper-signoff-6.

Routing
-------

Signals are routed on Metal2 to Metal4. Global routing takes 65% of Metal2's capacity away for
pin access and 15% of Metal3 and Metal4, and it finishes with no overflow. Antennas are repaired
after global routing and after detailed routing. The gaps between cells are filled with plain
fill cells only, because decap cells break Metal1 spacing (rule M1.b) beside some cells.

The final DEF, netlist and GDS are copied to ``build/swe_correlator/final/``, which the
sign-off reads. The GDS has its pin shapes on datatype 2 and their labels on datatype 25, as
the kit's layer map gives them, so no pin layer needs to be copied.

Wire parasitics
---------------

The sign-off extracts the routed layout with the kit's rules and times the slow corner with
1.12 times that capacitance and the fast corner with 0.88 times, resistance unchanged. Every
stage of the flow that estimates, extracts, repairs or checks timing uses the same corners
(``flow/common/corner_rc.tcl``, read as the flow's layer parasitics file and by the project's
own timing scripts): it reads the kit's nominal values at run time and scales the capacitance
of each corner alike, so that slow-corner repair sees the slow corner's wires and hold repair
the fast corner's.

The kit's nominal values are a fit to other designs. On this partition's routed database of
release 1.2, the 952 nets of the 100 worst setup paths carry 3,183 fF in the sign-off's nominal
extraction, against 4,079 fF in the placement estimate (1.28 times) and 4,264 fF in the
global-route estimate (1.34 times). The same corner scale multiplies both sides, so one factor
serves each estimate at both corners: the placement wire capacitance takes 0.78 (1/1.28) and the
global-route layer capacitance 0.75 (1/1.34). Wire resistance stays at the kit's value, because
scaling it with the capacitance moved the arrivals by less than 1 ps.

.. list-table:: Endpoint arrival of the 100 worst setup paths against the sign-off's extraction, mean and largest error (ns)
   :header-rows: 1

   * - Estimate, corner
     - Kit's values, corner-scaled
     - Fitted
   * - placement, slow
     - +0.266, +0.463
     - -0.015, -0.140
   * - placement, fast
     - +0.071, +0.184
     - +0.012, +0.066
   * - global route, slow
     - +0.315, +0.491
     - -0.002, -0.057
   * - global route, fast
     - +0.059, +0.100
     - +0.000, +0.030

The router's own extraction is not used for the final figures. It takes each cut's resistance
from the database, where the kit's estimate values leave a tenth of the technology LEF's 20 ohms,
and it read a fifth of the sign-off's wire resistance on the same layout. The final stage's
timing therefore reads an extraction made in OpenROAD from the routed DEF with the kit's rules
and the LEF's cuts, which equals the sign-off's net for net, and the views read the sign-off's
own extraction. Record swe_correlator-correlation-1 gives the comparison in full.

The estimates match the routed extraction within 0.03 ns at the end of the flow (record
swe_correlator-area-1), so repair stops where the extraction does, and setup is repaired to a
margin of 0.1 ns. Releases 1.3 and 1.4 repaired to 0.95 ns to keep release 1.2's setup slack
of 0.905 ns, which had come from the nominal estimates' pessimism. No budget asks for that
slack, and the repair bought it with buffers and larger cells (525 rebuffers and 524 remapped cells in
release 1.4's partition, record swe_correlator-area-1).

Views for the top
-----------------

``make partition-views`` writes the abstract and the timing views into
``build/swe_correlator/views/``: ``swe_correlator.lef`` and ``swe_correlator_slow.lib``,
``_typ.lib`` and ``_fast.lib``. Each Liberty view comes from a session with only its corner's
library, and from the functional constraints without the driving cells, which name the slow
library.

Once the partition is routed, the views come from the routed database with the sign-off's
own extraction of each corner (``signoff run --only parasitics``), and the routed GDS is copied
beside them as ``swe_correlator.gds``. The LEF then
carries the antenna figures of each pin and the real Metal5 via pads. The clock latency in the
views is 0.895 ns (slow), 0.575 ns (typical) and 0.393 ns (fast). It is less than the mean
arrival above because the views leave out the clock port's driving cell, which the top's own
buffer replaces. Until the partition is routed, the views come from the placed database, so
they have ideal clocks and no clock tree latency.
