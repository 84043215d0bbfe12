swe_mapper first placement
==========================

This run took the top from its first synthesis through floorplan, pins, power grid, scan
and placement, and decided the outline. It ran with ``make top-timing`` and
``make top-route-probe`` on four threads, with the partition's views from
``build/swe_correlator/views`` as they stood after the partition's own first placement
(807.84 x 1058.40 um). Until those views existed, three placements ran with a stand-in
abstract of the partition at the plan's outline and a Liberty view that spends the whole
4.0 ns budget on each side of every partition port. They are listed for their causes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Partition view
     - Channels, port columns (um)
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Top use
   * - 1
     - stand-in, budget
     - 94, 70 / 28
     - placed, no timing-driven placement
     - -4.257
     - -1643.7
     - -0.477
     - not run
     - not run
     - 58.2 %
   * - 2
     - stand-in, budget
     - 94, 70 / 28
     - placed, timed, repaired
     - -1.299
     - -20.9
     - -0.463
     - not run
     - not run
     - 58.4 %
   * - 3
     - stand-in, budget
     - 106, 80 / 38
     - as run 2, RTL grown to 3,699 registers
     - -0.763
     - -6.75
     - -0.490
     - not run
     - not run
     - 59.3 %
   * - 4
     - partition's own
     - 110, 110 / 60
     - as run 2
     - -0.390
     - -1.98
     - -0.461
     - 47,189 tracks
     - not run
     - 55.1 %
   * - 5
     - partition's own
     - 115.24, 120 / 75
     - as run 2
     - -0.477
     - -8.32
     - -0.563
     - 43,813 tracks
     - not run
     - 51.7 %

Hold is with ideal clocks, before any hold repair. Overflow is the global router's
(``GRT-9038``) on Metal2 to Metal5 with a 0.3 layer adjustment. Top use is the cell area over
the free area from ``make check-floorplan``. Run 5 is the committed floorplan: die 5981.28 x
1081.08 um, 29,597 instances (20,147 from synthesis), 461,200 um² of cells.

Cause and fix
-------------

Run 1 placed for wire length alone and repaired only slew and load. The ready of each
partition's job interface crossed up to 2.5 mm into the dispatcher's output registers on
unbuffered wire, and the read select's decode ran down chains of small buffers. Timing-driven
global placement and a setup repair after detailed placement (``place_repair.tcl``) took the
worst slack from -4.26 to -1.30 ns.

Runs 1 to 3 ended near 58 % of the free area, against 52 %. Every register becomes a scan
flip-flop, each tied SRAM pin gets its own tie cell (about 3,300 of them), the scan enable
tree adds 532 buffers and repair buffers the long nets, so the placed area is 37 % over the
synthesized one. The channels were raised until the bank array fills the core height
(115.24 um), and the port columns were widened to 120 and 75 um. Run 5 measures 51.7 %.

With the partition's real Liberty view (run 4), the partition ports meet their budgets and
the worst path moved inside the top. Run 5 has the larger outline, and the same repair with
high effort and a 50 ps margin gave -0.479 ns, so the settings went back to plain repair,
which gives -0.477 ns. The run misses the target of -0.375 ns by 0.10 ns.

Worst paths of run 5
--------------------

::

   place timing: setup worst -0.477 ns, total -8.315 ns, hold worst -0.563 ns (ideal clocks)
   place timing: arbitration_to_sram  slack   1.120 ns, u_xbar.g_port[2].u_request.head_data[8] to u_store.u_bank5.u_sram/A_ADDR[6]
   place timing: sram_access          slack  -0.005 ns, u_store.u_bank7.u_sram/A_DOUT[35] to u_store.u_bank7.dout[35]
   place timing: select_from_banks    slack   1.153 ns, u_store.u_bank9.dout[41] to u_xbar.rd_data[169]
   place timing: into_partitions      slack   3.430 ns, core_rst_n to u_corr3/rst_n
   place timing: from_partitions      slack   0.076 ns, u_corr3/job_ready to u_dispatch.dispatch_line[4]

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
     - Cause
   * - ``u_regress.count[1]`` to ``u_regress.u_divider.accumulator[1]`` and 40 more divider
       bits
     - -0.477
     - about 30 gates: the regression selects the divider's operands by ``count`` and the
       divider subtracts in the same cycle
   * - ``u_regress.u_sums.stage_product``
     - -0.22
     - the product stage of the fit's sums, spread between C6 and channel C
   * - edge 1 to 2, request register to SRAM address
     - +1.120
     - meets across the 2.2 mm from the east port column to bank 5
   * - edge 2 to 3, SRAM access
     - -0.005
     - the SRAM's 5.3 ns clock to ``A_DOUT`` plus the wire to the bank's read-data register
       with ideal clocks; the SRAM's clock may arrive early at the tree
   * - edge 3 to 4, select across the array
     - +1.153
     - met here, but -0.390 ns in run 4: ``selecting_bank`` is decoded in the channel and
       each decoded select fans out to 64 gates along a SRAM's 784 um through chains of
       small buffers
   * - partition ports, worst of both directions
     - +0.076
     - ``job_ready`` of ``u_corr3`` reaches the dispatcher's output registers in C1, 2.4 mm
       away

Hold misses are into the SRAMs' ``A_DIN`` from ``u_writer.wr_data`` with ideal clocks. They are
left to hold repair after the clock tree, with ``HOLD_SLACK_MARGIN`` of 0.1 ns.

RTL changes that these paths need
---------------------------------

* ``speed_regression``: register the divider's operands (the select by ``count``) one cycle
  ahead of ``u_divider``, so that the accumulator's update starts from a register.
* ``window_crossbar``: register the select one-hot by bank (``selecting`` decoded against
  ``selecting_bank`` for each of the 16 banks and 4 ports) in place of the 4-bit bank, so that
  ``read_select`` decodes nothing.
* ``window_crossbar`` in ``swe_mapper``: set ``CHANNEL_BANKS`` to ``{16'h8C30, 16'h330C,
  16'h40C3}``, the banks that face channels C, B and A in this floorplan. The default masks
  put banks of different channels into one first-stage select.
* ``job_dispatcher``: give each partition's job output register its own skid buffer in the
  top, placed by the port columns, so that ``job_ready`` travels only from the partition to
  its port column. The job interface has no latency bound.

Congestion
----------

The global route overflows by 43,813 tracks on 24,544 gcell edges, on all four layers
(Metal2 10,820, Metal3 9,366, Metal4 11,888, Metal5 12,658 of congestion). It gathers in the
C column and its gaps, from 2.2 to 3.6 mm, and in channel B and the rows beside it, from
0.42 to 0.66 mm. The worst spot is at (3052.8, 604.8) um, 229 % of the tracks, where bank 12
has its pins on channel B. There the SRAMs' Metal2 pins, the select logic of banks 12 and 13,
the write bus from the column gaps and all the crossbar traffic that passes the centre
column meet. The track count in the floorplan document does not reach this demand. No
detailed route was run.

Not run or not met
------------------

* The placed worst slack misses -0.375 ns by 0.10 ns.
* The global route overflows, and no fix was tried: a partial blockage over the C segment of
  channel B, wider column gaps, or the one-hot select above, which removes the decode from
  the channels.
* The top's utilization passes (51.7 %). The partition's placed database, which the same
  check reads, measures 51.4 % against 58 %.
* The strip is 5.53 : 1, against about 4.5 : 1, because the partition is 807.84 um wide.
* The clock tree, routing, extraction, DRC and sign-off were not run on the top.
