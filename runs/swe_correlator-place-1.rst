swe_correlator, first placement
===============================

The first runs of the full correlator RTL through synthesis, floorplan and global placement.
They set the outline, moved the 5% derate into both SDC files and put buffers on the ports.

Synthesis
---------

Synthesis at the slow corner, with registers kept by name, gave these figures. The 4-lane run
overrides ``LAG_LANES`` in the synthesis call only.

.. list-table::
   :header-rows: 1

   * - LAG_LANES
     - Cells
     - Flops
     - Area (um²)
   * - 8
     - 22,103
     - 4,589
     - 388,390
   * - 4
     - 18,878
     - 4,446
     - 352,286

The plan estimated 17,000 cells and about 2,850 flops. Flops take 58% of the area at 8 lanes,
mostly in the peak search (1,454) and the sample store (1,415). The outline follows from these
figures (see the partition floorplan document), 871.20 by 1050.84 um of core instead of the
planned 0.55 by 1.05 mm.

Cause and fix
-------------

The first placement met the clock with 0.441 ns to spare, but only the report applied the 5%
derate; synthesis and the flow's repair saw none. The early sign-off then failed on the
constraints::

    fail derate/func: -early -cell_delay -clock, -late -cell_delay -clock, ... derated 0% on the
    whole design (at least 5%)
    fail driver/func: clk, rst_n: driven by sg13g2_buf_4, and no [[timing.port]] gives its driver

Both SDC files now set ``set_timing_derate -early 0.95`` and ``-late 1.05``, and the sign-off
configuration names the driver of the clock, reset and test pins. The second run synthesized and
placed under the derate. The early sign-off passes (lock, sdc, constrained, exceptions), and
the placed netlist is equivalent to the RTL with ``scan_en`` and ``test_mode`` held at 0.

The first two runs left the ports without buffers, which sign-off's electrical check asks for.
The third run lets the flow buffer the ports and puts one buffer on ``test_mode``, which the
stock port buffering passes over because the SDC holds it constant. ``scan_en`` already has its
tree. Twelve inputs stay bare because nothing reads them: bits 2:0 of each sample on
``rd_data``, which the rounding to 12 bits drops. They are listed in the sign-off configuration.

Worst paths after placement in the third run, slow corner::

    u_mac_array.g_lane[1].u_lane.product[22]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.903    6.466    0.437 (MET)
    u_mac_array.g_lane[1].u_lane.product[23]$_DFF_P_/D (sg13g2_sdfrbpq_2)    6.881    6.404    0.477 (MET)
    u_mac_array.g_lane[0].u_lane.product[22]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.904    6.372    0.532 (MET)
    u_normalize.root_product[19]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)              6.892    6.146    0.746 (MET)

The three worst start at ``u_mac_array.x_operand`` and run through one lane's 12 by 12
multiplier: about 35 cells, 6.3 ns of cell delay and almost no wire. The worst of the second
run had the same form in lane 4. The next kind of path, the normalizer's root product and the
peak search's cross-multiplication, has 0.75 ns to spare. The ports have at least 0.95 ns: the
worst input path runs from ``res_ready`` into the result register.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Placement overflow
     - DRC
     - Cell area (um²)
   * - 1, SDC without derate
     - detailed placement
     - +0.441
     - 0
     - +0.210
     - not kept
     - not routed
     - 470,144 (51%)
   * - 2, 5% derate in the SDC
     - detailed placement
     - +0.289
     - 0
     - +0.196
     - 0.099
     - not routed
     - 469,953 (51%)
   * - 3, port buffers
     - detailed placement
     - +0.437
     - 0
     - +0.282
     - 0.099
     - not routed
     - 471,047 (51%)

Slack is at the slow corner with ideal clocks, estimated placement parasitics, 5% derate and
250 ps of setup uncertainty. The target after placement is -0.375 ns, so no RTL change is
needed for timing now. The whole CI sequence (synthesis, flow to placement, checks,
equivalence, early sign-off) took 72 s from an empty build folder on 4 threads.

Not checked
-----------

Hold is with ideal clocks and means little before the tree. The scan-shift mode is timed only
by the early sign-off's constraint checks, not for slack: the flow repairs the functional mode
alone, and the post-tree hook does not yet repair hold in shift. No clock tree, routing, DRC,
IR drop or power figure exists yet, and the views come from the placed database, with ideal
clocks.
