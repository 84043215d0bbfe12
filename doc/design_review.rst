Design review
=============

The plan was checked against the requirements before any design work, by working concrete
cases through it: area and pin counts against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the design's own hazards. Only faults
that could be shown with a failing case were kept. The specification carries every fix
below. A second check was made after the abandon rules, the regression and the partition's
ports had changed. Release 1.2's confidence threshold (rows 23 to 26) and release 1.4's halt
on error (rows 27 to 38) were checked the same way, from the specification, the interface
document and the change alone, and so were release 1.5's clock gates (rows 39 to 48; row 49 came from the sign-off's mutant check)
and release 1.6's change of the control crossing around the resets (rows 50 to 57).

Each row names the test or run that covers it. Bench runs are selected with ``+test=NAME``.
The ring protocol models run with ``make model`` and are described in the ring model notes.
A row marked open has not been run yet.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 18 6

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - Ready is registered at both ends of a valid/ready boundary, so the sender sees it one
       cycle late. A read request that loses arbitration in a burst is dropped (7 words come
       back for 8 requests), every pixel's first result beat is taken twice and its last one
       dropped, and a pixel repeats on ``out_data`` after ``out_ready`` rises.
     - serious
     - One handshake rule for every boundary. The receiver drives ready from a register
       backed by a two-entry skid buffer, and the sender's output register takes ready
       straight from its pin.
     - ``ready_random``, ``workload``
     - passes

   * - 2
     - Releasing slot ``w mod 8`` when row ``w-8`` is done fails at every map boundary.
       Rows 0 to 7 of map m+1 overwrite rows 120 to 127 of map m while they are read. After
       an abandoned map the writer also fills a slot that correlators still read, so one
       bank sees a read and a write in one cycle.
     - serious
     - Slots are tracked by slot, with a complete flag and a count of referring pixels.
       A map start after an error waits until the old pixels have drained, then every slot
       is cleared.
     - ``two_maps``, ``abandon``, ``input_pause``, ``make model``
     - passes

   * - 3
     - A peak at lag -8 or +7 has no outer neighbour, and a 4-bit index wraps to the other
       end. A zero or flat trace gives 0/0 in both divides and reads as full correlation.
       Offsets of ±4 leave the lag range for slopes of 1.75 samples per line and more,
       which are common in soft tissue.
     - serious
     - An end-lag peak, or a window energy under the threshold, gives weight 0 without
       interpolation. Both divides are guarded. A status counter counts end-lag drops. Fewer
       than two weighted offsets give the zero-slope result.
     - ``edges``
     - passes

   * - 4
     - A reset of one domain clears the held address, write data or read data of the
       control crossing while the other domain samples it, so an arbitrary register takes
       an arbitrary value.
     - moderate
     - The held crossing registers have no reset and change only under the handshake. Only
       the request and acknowledge levels are reset. A cut access takes effect in full or
       not at all.
     - ``resets_mid_traffic``, ``resets_min``, ``registers``
     - passes

   * - 5
     - The first outline (4.68 x 1.0 mm) less partitions, SRAMs and 10 um halos leaves
       about 0.9 mm² for about 0.25 mm² of top cells, so the top starts near 27% against a
       target of 52%.
     - serious
     - The outline follows from an area sum. Each top region is sized from its own logic at
       52%, and the pin-escape halos and column gaps count as SRAM keep-out.
     - the floorplan check, the first placement of both levels
     - passes at the first placement (51.7%)

   * - 6
     - A partition of 0.51 x 0.98 mm at 58% leaves 7.7 um² for each non-register cell
       after about 2,850 scan flops, which is less than the smallest gate.
     - serious
     - The partition is sized from its first synthesis. The RTL holds 4,446 flops rather than
       2,850, so the outline is 0.73 mm² (0.69 x 1.05 mm) at a starting utilization of 58%.
     - the first placement of both levels
     - passes at 59%

   * - 7
     - The stock abstract puts a full Metal5 obstruction over each partition, so the outer
       partitions' wires and the west-edge ports can't cross the inner partitions.
     - moderate
     - The partition's abstract carries its real Metal5 shapes. The floorplan check counts
       the free Metal5 tracks across P1 and P2.
     - the floorplan check, the first placement of both levels
     - passes (1,684 free tracks)

   * - 8
     - Metal2 and Metal4 are vertical, so a 70 um channel has about 166 Metal3 and 166
       Metal5 tracks, less a third for grid vias, against at least 318 wires across the
       centre column.
     - moderate
     - Channels of about 100 um, a Metal5 band over each SRAM row kept free of straps for
       the crossbar buses, and column gaps of about 50 um.
     - the floorplan check, the first placement of both levels, the routed top
     - passes with the channels at 130 to 166 um and gaps of 80 um: the routed top of run
       swe_mapper-signoff-3 has no global-route overflow and no router violation (row 20)

   * - 9
     - A marker error in a new map abandons the map being dispatched. When the previous,
       complete map is still being dispatched, its unsent rows are lost.
     - serious
     - Only the map being written is abandoned. A map start after an error waits until
       every pixel of earlier complete maps has been sent.
     - ``error_after_complete``, ``abandon``, ``make model``
     - passes

   * - 10
     - A fit through exactly two offsets has no residual, so it always reports the best
       confidence.
     - moderate
     - Two weighted offsets give confidence 0.
     - ``edges``
     - passes

   * - 11
     - Delays outside the lag range can peak at an inner lag (aliasing) and enter the fit
       with full weight.
     - serious
     - Offsets -1 and +1 predict the slope, and offsets whose predicted delay lies outside
       lags -7 to +6 are dropped.
     - ``edges``
     - passes

   * - 12
     - A slot's old complete flag stays set until the writer refills the slot, so the
       dispatcher can start a row on the old data before the new row arrives.
     - serious
     - The complete flag is cleared at release, never at refill.
     - ``two_maps``, ``input_pause``, ``make model``
     - passes

   * - 13
     - The plan holds the energy threshold in a register, but the partition's ports give
       it no path to the correlators.
     - serious
     - Each job carries the register's value at dispatch (``job_energy_min``).
     - ``registers``, ``edges``
     - passes
   * - 14
     - The regression takes beats only from the oldest pixel's correlator, and each
       correlator sends a pixel's beats over the whole pixel. With two-entry result buffers
       the other correlators stall on ``res_ready``, so the four run one after another and
       the block delivers a pixel every 497 cycles against 300.
     - serious
     - Each correlator's results pass through an eight-entry buffer with a registered ready,
       which holds a whole pixel.
     - ``workload`` (201.9 cycles per pixel scaled to 8 lanes)
     - passes
   * - 15
     - The winning request's pop runs from the port column to the bank's arbiter and back,
       across the array twice in one cycle. It missed the clock by 0.99 ns before any wire.
     - moderate
     - Each port repeats its bank's round-robin decision from the request heads and the
       bank's pointer register, and an assertion checks that it equals the grant.
     - crossbar assertion ``pop_is_grant``, the first placement of the top
     - passes
   * - 16
     - The SRAM's address pins have negative setup but need up to 1.38 ns of hold at the slow
       corner and 0.64 ns at the fast one, which the plan's budget does not count.
     - moderate
     - Hold into the SRAMs is repaired after the clock tree with a margin of 0.1 ns.
     - the top's clock tree run, the top's sign-off
     - passes: hold +0.040 ns at the fast corner in the top's sign-off (run 27 after its
       repair stage)
   * - 17
     - The partition's 4,446 flops make it 0.69 mm wide, so the strip is 5.5 times as long as
       it is tall rather than 4.5, and the outer partitions' pins lie about 0.85 mm from their
       port column, beyond the 0.7 mm that the 4.0 ns budget was argued from.
     - moderate
     - No function is cut to meet the estimate. The budget stays at 4.0 ns and the top checks
       it in every placement; the worst partition port had +0.076 ns at the first placement.
     - the first placement of the top, the flat timing run
     - passes: in flat timing of the routed top with every partition's SPEF, the worst
       partition port has +0.954 ns of setup (``u_corr2/job_valid``) and no port that passes
       alone fails flat
   * - 18
     - The SRAMs of rows 2 and 3, and of rows 4 and 5, stood back to back 1.75 and 1.79 um
       apart, a gap that only the gcell alignment of their pin edges made. Each SRAM's NWell
       reaches its far edge, and the top's DRC found 1,560 NW.b1 markers (1.8 um of PWell
       between NWells that it can't prove to share a net) along both gaps.
     - serious
     - The back-to-back rows keep a gap of their own, 3.6 um, taken from channel A, whose
       bands narrow so that its logic keeps its room. The outline is unchanged.
     - the top's sign-off (DRC)
     - passes: no NW.b1 marker (run 28)
   * - 19
     - The partition's abstract carries no antenna areas, so neither the router's antenna
       repair nor the sign-off sees the gates behind the partitions' input pins, and the kit's
       deck counts a driver that only a higher metal joins.
     - moderate
     - A diode stands in front of every partition input pin and beside every top gate that a
       partition output drives, before global routing, and the kit's deck, made strict, runs
       over the merged GDS.
     - ``make check-antenna`` and its fault run
     - passes: no marker over the kit's ratio in the merged GDS (run swe_mapper-signoff-3)
   * - 20
     - The top's global route ended 2,418 tracks over the capacity that it was given (run 27).
       A cut by region also lowered the horizontal capacity of the gcells on its edge to 13
       tracks, where every channel's wires cross into the column gaps at about 30 to a gcell,
       and the gaps' rows climbed to the TopMetal1 straps through via stacks that took 8 of
       28 upright tracks.
     - minor
     - The column gaps carry no rows, and global routing is given every track.
     - run 28's global route
     - passes: no overflow, no detailed-route violation (run 28)
   * - 21
     - Flat timing of release 1.0 at the slow corner: the top takes 6.307 ns of the 7.5 ns period
       at ``job_ready`` of ``u_corr2`` against its 4.0 ns budget, because the pin feeds the
       dispatcher's issue logic 1.4 mm away before any register. 39 more budgeted ports
       overrun by up to 2.183 ns: the job registers stand in the centre, and the result,
       request and scan chain paths carry size-1 repeaters (run swe_mapper-budgets-1).
     - moderate
     - The dispatcher issues only into an empty job register, so ``job_ready`` reaches that
       register alone. The job registers are placed in the port columns, and the request skid
       buffers stay beside the arbiters (row 22). The budgets are set by group and direction, and the top's synthesis, flow and
       repairs time each partition pin against its budget.
     - ``make check-budgets`` and its fault run, in ``make signoff``
     - passes: every budgeted port in every placement, mode and corner keeps inside its
       budget, 0.454 ns to spare at the least (run swe_mapper-signoff-4)
   * - 22
     - Review of the change in row 21. (a) With every job register loaded from one ``issue``,
       the valid bit of an east register reaches the enables of the west ones, 2.6 mm away.
       (b) Registers in the port columns lengthen three paths inside the top to about 2.6 mm:
       ``energy_min`` into the east job registers, the request skid buffers' pop loop across
       ports, and arbitration to the SRAMs' address (edge 1 to 2). (c) ``scan_out`` of
       ``u_corr3`` took 6.18 ns in functional mode, more than any split of the period leaves.
       (d) The cover of P59 can no longer be reached.
     - moderate
     - (a) Each job register's load is decoded from its own valid bit. (b) Timed on the fenced
       layout. (c) The top's repair times the chain ends against their 5.0 ns budget and
       buffers them. (d) P59's cover is a job register loaded in the cycle after its job moved.
     - (a), (d) the bench and the dispatcher's properties. (b), (c) the top's sign-off and the
       budget check
     - passes: the bench and properties pass with 403.8 cycles per pixel; the request skid
       buffers, once held in the port columns, missed setup by 1.067 ns on edge 1 to 2 and
       were left beside the arbiters with a 5.0 ns budget (swe_mapper-budgets-2); top setup
       +0.050 ns and ``scan_out`` at 3.785 ns of its 5.0 ns (swe_mapper-signoff-4)

   * - 23
     - Review of release 1.2's ``CONF_MIN`` change. A bench can't tell from the ports which pixel
       is the first to be judged against a new ``CONF_MIN``: with ``out_ready`` high and pixels
       of confidence 100 running back to back, a write of 200 lands in some core cycle that no
       port shows, and the documents named the step three ways without tying it to a port.
     - moderate
     - The interface document defines the result step as the core cycle that ends where the
       word appears on ``out_data``, says that no word is formed while an earlier one waits,
       and gives the window: a word after the write's ``reg_ack`` is judged against the new
       value, one before its ``reg_req`` against the old, either in between.
     - ``+test=confidence_threshold``: ``out_ready`` is held while pixel 487 waits, ``CONF_MIN``
       is written to 200 and read back, and pixel 487 keeps its word while pixel 488 is masked
     - passes
   * - 24
     - The specification's table of internal interfaces lists ``enable``, ``pitch_rate`` and
       ``energy_min`` from the register file, without the new ``conf_min[7:0]``.
     - minor
     - The row names ``conf_min[7:0]`` into ``speed_regression`` from release 1.2.
     - documents only
     - passes
   * - 25
     - The interface document's ``out_data`` row gives speed 65535 only for saturation, so a
       bench written from the port table alone flags a masked pixel (confidence 254 with
       ``CONF_MIN`` at 255) as wrong.
     - minor
     - The row says that the speed is also 65535 when the confidence is below ``CONF_MIN``.
     - ``+test=confidence_threshold`` at ``CONF_MIN`` = 255, where 63 pixels are masked
     - passes
   * - 26
     - The patch adds eight flip-flops at the top, and every flip-flop must be on a scan chain;
       a hand edit of the routed database skips the stitcher, so they would stay off every
       chain.
     - moderate
     - The ECO joins the eight to a ``core_clk`` chain of the top ahead of the nearest flop on
       the same clock tree, and the stitcher's record of that chain grows by eight.
     - the scan flush of the ECO'd top
     - passes: chain 8 flushes with its 1,946 flops, 8 more than release 1.1's (run
       swe_mapper-signoff-5)
   * - 27
     - Review of release 1.4's ``halt_on_error`` change. A wrong row number in a stream without
       gaps halts the block with the rest of the broken map behind it. After each clear of
       ``ERRORS`` the two held beats are discarded and set ``outside_map``, and the block halts
       again two beats later, so the rest of a map (up to 65,535 beats) takes about 32,000
       read and clear rounds. Only an early map start with row 0, behind which beats are held
       rather than discarded, goes on after one clear.
     - moderate
     - The design keeps the requested rule, a halt while any bit of ``ERRORS`` is set. The
       interface document states that each clear lets the block take at most two more beats
       while it discards, and gives the procedure of row 28, which turns the halt off until
       the broken map has been discarded.
     - ``+test=error_halt``: the beats behind each error are taken over repeated clears, each
       clear that the held beats undo letting in at most two beats, and a clear of
       ``row_error`` that meets the next beat's ``outside_map`` leaves the block halted
     - passes
   * - 28
     - The first recovery text turned ``halt_on_error`` off, waited for ``STATUS.discarding``
       to fall, then cleared ``ERRORS`` and set the bit again. In those three accesses (about
       360 ns) a wrong row in the next map sets bits that are already set, so no read shows
       it, and a clear with 0xF or with the value read erases it. That map is abandoned
       without a halt. Nor did the text say how to clear: a read performed at ``n+3`` returns
       0x1 while the next beat's ``outside_map`` lands at the same edge, so a write of 0x1
       leaves 0x4 and the block halted, and no bit shows the halt. The example in "Where
       requests meet" cleared at ``n+3``, which software that reads first can't do.
     - moderate
     - The interface document gives the procedure. Without a discard, the value read is
       written back until ``ERRORS`` reads 0. With one, the halt is turned off until
       ``discarding`` and ``draining`` are both 0, ``CTRL`` is written with 0x3, which halts
       on the old bits at once, ``STATUS`` is read for a new discard or drain, and only then
       is ``ERRORS`` read and written back, while it can't change. The document says that an
       error in the window does not halt, and when the check misses one, and that the block
       is halted while ``CTRL`` reads 0x3 and ``ERRORS`` is not 0. No halted bit is added.
       The example is now a write of 0x1 made without a read.
     - ``+test=error_halt``: ``ERRORS`` is cleared after each error until it reads 0, one halt
       ends by turning ``halt_on_error`` off, and a write of 0x1 is swept across the next
       beat's ``outside_map``, and an ``outside_map`` on a discarded beat is ended by the
       procedure for a discard. ``make halt-cases``, ``recovery_window``: a wrong row on the
       next map's row 1 over 40 one-cycle offsets from about ten cycles before step 3's edge,
       seen at step 4 when taken before that edge and by the halt after step 5 otherwise
     - passes
   * - 29
     - An early map start arrives while a fully received map still has about 500 pixels to
       dispatch. The halt stops the dispatcher, so those pixels wait, the drain can't end, and
       the new map's first beat is taken only about 500 pixel times after software clears
       ``ERRORS``. The documents said that the drain goes on during a halt and that a complete
       map is never affected.
     - moderate
     - Both documents say that during a halt, as with ``enable`` at 0, only dispatched pixels
       finish and abandoned results leave the correlators, that the undispatched pixels of a
       complete map wait, and that the drain then ends only after the block goes on. The
       older sentences on complete maps and on every pixel being sent hold while the block
       runs.
     - ``+test=error_halt``: a halt with pixels in flight sends at most 17 more, then none,
       and the dispatched row stays for a further 1,000 cycles. ``make halt-cases``,
       ``complete_map``: an early map start halts the block with 240 pixels of a complete map
       not yet dispatched, which wait with ``draining`` at 1 until the clear, the new map's
       beats move on only after the last of them is sent, and every pixel matches the model
     - passes
   * - 30
     - The halt table said that a control reset leaves the block halted and that a core reset
       leaves ``halt_on_error`` at 0. A clear of ``ERRORS`` that ``ctrl_rst_n`` cuts after the
       core domain saw it is performed once, so the block goes on, and a write of 0x3 to
       ``CTRL`` that waits through a core reset sets ``halt_on_error`` after the release.
     - minor
     - The ``ctrl_rst_n`` row excepts a cut write of ``ERRORS`` or ``CTRL`` that the core
       domain had seen, which is performed once. The ``core_rst_n`` row says that a waiting
       access is performed after the release.
     - ``+test=error_halt``: a core reset while halted, with ``CTRL`` written in the first
       cycle after it. ``make halt-cases``: ``ctrl_rst_n`` after each of 0 to 13 control
       edges of a clear of ``ERRORS`` while halted, at three phases (``ctrl_reset_clear``),
       and ``core_rst_n`` 0 to 15 cycles into a pending write of 0x3 to ``CTRL``
       (``core_reset_ctrl``)
     - passes
   * - 31
     - The cycle table holds only if the writer's error pulse reaches ``ERRORS`` one edge after
       the check, the job issue and ``in_ready``'s register take ``enable`` in the cycle that
       they end, the writer checks no beat with ``enable`` at 0, and a set wins over a clear.
       The documents gave none of these, and allowed a register between the writer and
       ``ERRORS``. No job was defined as ``job_valid`` rising at no edge, yet a job placed at
       ``n+2`` for a partition whose skid buffer is full moves hundreds of cycles into the
       halt, so a check for no job handshake while halted fails on a correct design.
     - moderate
     - The specification states these rules as the design's, which release 1.4 does not
       change, and its row of error pulses has no register before ``ERRORS``. The interface
       document defines a job issue as ``job_valid`` rising, which is exact because the
       dispatcher loads only an empty job register, and says that a job placed before the
       halt can be taken during it. The counts of the table follow from the RTL and stay.
     - ``+test=error_halt``: the beats taken after each of the four errors and the edge at
       which ``in_ready`` falls, and a write of ``CTRL`` swept across the error's edge.
       ``make halt-cases``, ``complete_map``: ``job_valid`` rises at ``n+2`` and at no edge from
       ``n+3`` until the clear, and ``ERRORS`` takes the bit at ``n+2``, both read inside the
       block, and a bound check of every case that no ``job_valid`` rises after a cycle without
       ``run`` (a dispatcher that halts one cycle late fails, ``make halt-cases-fault``). Not
       run: a read of ``ERRORS`` performed at ``n+2`` or ``n+3``, and the second bit at ``n+3``
     - open
   * - 32
     - With ``halt_on_error`` at 0 the block was said to do exactly what release 1.3 does,
       but ``ID`` reads version 0x03 and ``CTRL`` bit 1 is stored. A driver of release 1.3
       that writes 0x1 to ``CTRL`` clears a ``halt_on_error`` that another writer set, and a
       register test that writes all ones reads back 0x3 and turns the halt on. Nor did the
       documents say what release 1.3 changed, so "as in release 1.3" could not be checked.
     - minor
     - The interface document excepts the ``ID`` version and ``CTRL`` bit 1, asks for a read,
       modify and write of ``CTRL``, and says in the ``ID`` row that release 1.3 laid the
       block out again from release 1.2's RTL.
     - ``+test=registers``: ``CTRL`` bits 0 and 1 written apart and read back, bits 31:2 read
       0, ``ID`` version 0x03. ``+test=error_halt``: ``CTRL`` written with all ones reads 0x3
     - passes
   * - 33
     - After running with ``halt_on_error`` at 0 and ``ERRORS`` at 0x4 from an old map, a
       write of 0x3 to ``CTRL`` halts the block from its own edge with no current error. The
       documents implied it but never said it.
     - minor
     - The interface document says so, and tells you to clear ``ERRORS`` before you set
       ``halt_on_error``.
     - ``+test=error_halt``: ``halt_on_error`` written with an error recorded, ``in_ready`` low
       when ``reg_ack`` rises, and a halt from a write of ``CTRL`` with pixels in flight
     - passes
   * - 34
     - The change adds a flip-flop, and neither document said which chain it joins.
       Stitched, a top chain grows by one and its test patterns change. Left off every chain,
       it contradicts "every flip-flop is on a scan chain". After scan, ``enable``,
       ``halt_on_error`` and ``ERRORS`` hold pattern values, so the block can come up halted.
     - moderate
     - The register is a spare flip-flop of the released top, and the ECO joins it to chain 9
       ahead of one of the register file's ``acc_rdata`` flip-flops, so chain 9 grows by one
       and its test patterns change. The integration notes (Scan) carry the chain and the
       reason. The specification says that spare flip-flops are on no chain until a change
       uses one, and both documents that the resets must be asserted after scan.
     - The scan flush of the ECO'd top (``make eco-scan-flush ECO_NAME=error_halt`` of commit 0f9c36f): chain 9
       flushes with 1,939 flip-flops, one more than in release 1.3
     - passes
   * - 35
     - ``run`` is the OR of the four ``ERRORS`` flip-flops gated with ``enable`` and
       ``halt_on_error`` in ``reg_file``, and it runs to ``in_ready``'s next state in the
       writer and to the job issue in the dispatcher, two or three gate levels more than the
       paths from the ``enable`` flip-flop. A register on it would cost the cycle that the
       table rules out. The top's ``enable`` net from ``reg_file`` is left without a load.
     - minor
     - The ECO's sign-off times the new paths. The specification's row for ``run`` says that
       it is combinational from the ``CTRL`` and ``ERRORS`` registers. The unread ``enable``
       net stays, because its flip-flop still drives ``run`` and the read-back of ``CTRL``.
     - The sign-off of the ECO'd top (``make eco-signoff ECO_NAME=error_halt``) and its flat
       timing (``make eco-flat-timing ECO_NAME=error_halt``), both of commit 0f9c36f
     - passes
   * - 36
     - The specification's planned size tables (``reg_file`` 685 cells and 168 registers,
       3,948 registers at the top) are said to be the synthesized count, but release 1.4 adds
       a register and its gates.
     - minor
     - The specification says that the tables are release 1.1's synthesis, that releases 1.2
       and 1.4 changed the top by ECO, and that each ECO's notes count its cells.
     - documents only
     - done
   * - 37
     - The interface document said that with the halt no later pixel is dispatched before
       software has seen the error. Jobs can still be issued at ``n+1`` and ``n+2``, and a
       read performed at ``n+2`` still returns the old ``ERRORS``.
     - minor
     - It says that no pixel is dispatched after edge ``n+2`` of its table, and no beat after
       the one in error is written, until the block goes on.
     - As row 31: ``make halt-cases``, ``complete_map`` and the bound check of every case
     - passes
   * - 38
     - The interface document sends the reader to the specification's section "Arithmetic",
       which does not exist.
     - minor
     - It cites "Correlator arithmetic" and "Regression arithmetic".
     - documents only
     - done
   * - 39
     - Review of release 1.5's clock gates. Partition pins reached gate enables: ``res_ready``
       through ``beat_accept`` to the result word's gate, and ``job_valid`` through the job
       buffer's tail load to its gate. The gate takes its enable before its own clock edge, which
       leads its leaves by the gated subtree's insertion delay, so a pin delay that meets a leaf
       flop's setup can miss the gate's.
     - moderate
     - The result word's gate opens on ``beat_valid``, a register decode, with ``beat_accept``
       kept as the load behind the gate. The job buffer's tail is not gated.
     - ``tb/clock_gate_checks.sv``: the result gate's enable equals ``beat_valid`` and every load
       finds it open, in all twelve bench entries. The gate's timing check is the partition's
       sign-off
     - passes
   * - 40
     - Each partition's ``res_valid`` output reached the 32 entry gates of the regression's
       result buffers through ``push``, so a gate's enable crossed a partition boundary.
     - moderate
     - An entry's gate opens on ``in_ready`` and the write pointer, both registers of the buffer,
       with ``in_valid`` behind the gate. One entry in eight is open on most cycles.
     - All twelve bench entries; the gate's timing check is the top's sign-off
     - passes
   * - 41
     - The writer's input tail gate took the ``in_valid`` pin and the intake decode, the deepest
       logic of the top, in one enable.
     - moderate
     - The writer's input tail is not gated.
     - All twelve bench entries
     - passes
   * - 42
     - Four top gates took deep enables: the writer's data on ``accept``, the dispatcher's slot
       counts on ``row_start``, its in-flight list on ``issue`` and its job words on
       ``issue_to``, each through ``run`` and the slot decode.
     - minor
     - Each gate opens on a register decode and the exact update stays behind it. In the workload
       the data gate opens on 6,144 cycles for 6,144 accepts and the list and job gates on 704
       for 704 issues; the count gate opens on 12,325 cycles for 715 updates.
     - ``tb/clock_gate_checks.sv``: every load finds its gate open, in all twelve bench entries
     - passes
   * - 43
     - The peak search's stage registers and the crossbar's read-data registers ran free before
       the change. Their gates open on a new busy history and on a new ``settled`` flag, so from
       a state that scan can load they hold where the old design loaded, and an equivalence check
       that pairs registers reports 507 bits of the two as different.
     - moderate
     - The gates stay, since from reset the registers take exactly the free-running values. Bound
       assertions state it: a closed stage gate holds what a free-running stage would take, no
       snapshot loads in reset, and a closed crossbar gate holds zero.
     - ``tb/clock_gate_checks.sv`` in all twelve bench entries, and ``make clock-gate-checks-
       fault``. Not run: an equivalence of the old and new RTL from reset
     - open
   * - 44
     - A wrong busy history (two cycles, or reset to zero) changes no port, so its mutants
       survive every run that reads only ports.
     - minor
     - The bound hold assertion of row 43 sees it.
     - ``make clock-gate-checks-fault``: both history faults and a crossbar gate without
       ``rd_data_valid`` fail the bench, and the unchanged RTL passes
     - passes
   * - 45
     - Gates wider than their load (best lag, slot counts, in-flight list, the stage gate through
       the window steps, the crossbar for a cycle after each read) lose power that no functional
       test sees, so a mutant that widens one survives.
     - minor
     - Kept by intent: per-entry gates for the in-flight list would clock more gate cells than
       they save (0.47 flop clocks per cycle against 15 gates).
     - Loads find their gates open (row 42). Only a power report sees a wider gate
     - open
   * - 46
     - The new ``scan_en`` port of the shared skid buffer and result buffer has no default, and
       an open one makes the gate latch an unknown, so its registers load on every edge in
       simulation.
     - minor
     - Every instance connects ``scan_en``, and the result buffer takes a parameter that turns
       its gates off. The synthesis lint refuses an open clock gate input. Once rows 39 and 41
       had ungated both tails, no instance gated the skid buffer, so it went back to release
       1.4's form, without the port.
     - A search of every instance, and the synthesis lint of both levels
     - passes
   * - 47
     - Element-wise writes of arrays in generate blocks give multiple-driver warnings in a
       simulator's lint.
     - minor
     - None. Synthesis reads both levels without a multiple-driver message.
     - The synthesis lint of both levels
     - passes
   * - 48
     - The specification's list of gated groups no longer held, and the rule for enables was not
       written.
     - minor
     - The specification lists the gated groups of each level and states that an enable comes
       from registers of its own level, never from a pin.
     - documents only
     - done
   * - 49
     - Found by the sign-off's mutant check after the review: the result buffers' entries and the
       regression's store were arrays written one word per gated clock, which a reader of the RTL
       keeps as a memory with eight write clocks. The mutant check's prover can't model it, so no
       survivor was tried for equivalence.
     - minor
     - Both are packed words now, written and read as before.
     - The sign-off's mutants check proves survivors again; all twelve bench entries
     - passes
   * - 50
     - The synchronized core reset cleared both stages of the control port's done
       synchronizer asynchronously to ``ctrl_clk``, and ``done_synced`` fed the load enables
       of the held words and of ``reg_rdata`` and the inputs of ``acc_req`` and ``reg_ack``. A
       core reset near a ``ctrl_clk`` edge at the end of a read gives an acknowledged word that
       mixes two reads, or ``reg_ack`` and ``acc_req`` high together; with a faster
       ``ctrl_clk`` the next access's held words load in part.
     - serious
     - The core reset clears the first stage alone, and the second has no reset. ``reg_ack`` can
       still rise at the first two ``ctrl_clk`` edges after the assertion for an access that
       the core domain had performed, and the minimum length of ``core_rst_n`` includes three
       ``ctrl_clk`` cycles while an access is in progress (interface document, Resets).
     - The sign-off's crossings check, whose reset entry names the first stage alone and
       leaves the old RTL's crossing unlisted; ``make core-reset-ack``, sweeps A to C, which
       fail on the old RTL
     - passes
   * - 51
     - The same reset cleared ``request_synced`` and ``acc_done`` in the core domain in a race,
       so ``perform`` could pulse and reload ``acc_rdata`` while the control side copied it.
     - serious
     - ``taken`` follows the request without reset, so the clear can only end ``perform``, and
       ``acc_done`` rises one edge after the access, so a reset that cuts the access holds it
       low.
     - ``make core-reset-ack``; the race itself needs unequal clear delays, which no
       simulation of the RTL shows
     - fixed, race not simulated
   * - 52
     - Found while mending row 50: the control reset clears ``request_seen``, ``acc_req`` and
       ``reg_ack`` together, so ``start`` could open while ``request_seen`` was still falling
       and load the bus into the held words under the core.
     - moderate
     - ``start`` reads ``busy``, a register without reset that holds the port's phase.
     - The RTL assertion ``busy_follows`` in every bench run; the race itself is not simulated
     - fixed, race not simulated
   * - 53
     - A control reset asserted in the setup window of the edge at which ``start`` is 1 loads
       the held words in part, and with skew on the reset net ``acc_req`` can be 1 long enough
       for the core to take the torn access (a delay model with 400 ps of skew wrote
       0x0008FFF8 to ``PITCH_RATE``).
     - moderate
     - ``acc_req`` rises one ``ctrl_clk`` edge after the held words load, from ``launch``,
       which the control reset clears before the request can rise. An access takes one
       ``ctrl_clk`` cycle more.
     - The delay model of the review (not kept); ``make core-reset-ack``, sweep D, for the
       function
     - fixed, race not simulated
   * - 54
     - A control reset of 4 cycles of a fast ``ctrl_clk`` (4.4 ns and below) ends before the
       cut access's done pulse reaches the port, so the port takes the next request at once
       and every following access is acknowledged early with the previous word.
     - moderate
     - The minimum length of ``ctrl_rst_n`` is 4 cycles and at least 40 ns.
     - ``make core-reset-ack``, sweep D at 3.6 ns, and its fault run with a reset of 14.4 ns
     - passes
   * - 55
     - A controller that keeps ``reg_req`` high through ``ctrl_rst_n`` gets the cut write
       performed twice.
     - minor
     - The interface document asks the controller to lower ``reg_req`` during the reset, and
       a request that is high after the release is a new access.
     - documents only
     - done
   * - 56
     - The Resets paragraph said the control port's read data register has no reset, but
       ``reg_rdata`` is cleared by the control reset; the register meant is the register
       file's ``acc_rdata``.
     - minor
     - The paragraph names the register file's read data.
     - documents only
     - done
   * - 57
     - The locked bench and its port properties held the rule that ``reg_ack`` never rises
       while ``core_rst_n`` is low. After row 50 only a register that the port's logic reads
       asynchronously could meet it, so ``resets_min`` failed at the core reset offsets 13 to
       15, and the sign-off's coverage, mutants and gate simulation, which need every run to
       pass, could not judge the design.
     - serious
     - None in the design. The locked bench follows the interface document's Resets:
       ``ctrl_master`` and ``ack_needs_core`` allow ``reg_ack`` to rise at the first or second
       ``ctrl_clk`` edge after the assertion, and ``resets_min`` counts such an access as
       performed before the reset, so a read acknowledged then must return the old value.
     - ``resets_min`` in the sign-off's bench at both levels; ``make halt-cases``
       (``core_reset_ctrl``, with ``ack_needs_core`` on)
     - passes

The review found no fault in the compare ahead of the output register: the mask takes the
same ``confidence`` register that is sent, in the cycle that chooses between quotient and
saturated speed, so whatever path a pixel took (fewer than two offsets, a zero slope, two
offsets or more) it is masked exactly when the confidence that it is sent with is below
``CONF_MIN``, equality passing. Nor in the register file's wire: the reset value, the write
decode on all 16 address bits, the read-back with bits 31:8 at 0, unmapped neighbours
(0x0025, 0x1024), the ``ID`` value at 4 and 8 lanes, and a write that waits through a core
reset all follow the existing rules.

In release 1.4's change the review found no fault in ``run`` itself: it equals ``enable`` at
every edge while ``halt_on_error`` is 0, and it follows a write of ``CTRL`` that meets a new
error from that edge. Nor in the register file's wire: ``CTRL`` reads back both bits with
``enable`` as written while halted and bits 31:2 at 0, ``ID`` reads 0x5357_0304 and
0x5357_0308 at 4 and 8 lanes, the core reset alone clears ``halt_on_error``, and a write of
``CTRL`` never meets a clear of ``ERRORS``. The two-entry input buffer holds every beat that
the halt leaves behind, and the loop from the writer's check through ``ERRORS`` and ``run``
back to the writer passes through registers.

Checked without a fault
-----------------------

A trace is eight words and a bank holds 32 lines. A pixel loads 204 words, under a fifth of
a port's capacity, and one offset takes 96 cycles. The SRAM's clock to output at the slow
corner (5.15 to 5.46 ns) leaves about 1.4 ns at read edge 2 to 3, and edges 1 to 2 and 3 to
4 have about 3 ns to spare. The 4.0 ns partition budgets (until row 21), the top port
budgets, SRAM hold, the throughput (1,110 cycles over four correlators) and the bank
bandwidth hold. The ring
works at normal map boundaries once slots are tracked by slot, and rows are clamped
correctly at the map's edges. The clock gate's test enable is driven by ``scan_en``.
