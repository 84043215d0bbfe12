swe_mapper specification
========================

swe_mapper maps shear-wave speed for the back end of a point-of-care ultrasound processor. It
takes displacement traces from the displacement estimator, keeps eight depth rows of them in
a ring of SRAM banks, correlates each pixel's trace against its lateral neighbours in four
correlator partitions, fits delay against distance, and sends one speed, confidence and
position word per pixel to the scan converter. It is built in IHP SG13G2 at 133.33 MHz
(7.5 ns) at the slow corner (1.08 V, 125 C), with about 96,900 cells from synthesis and
124,200 as placed (see `Planned size`_).

The ports, registers and handshakes are in the interface document. This document gives the
arithmetic that a reference model must match bit for bit, the rules of the trace store and
the dispatcher, the units with their internal interfaces and planned size, and the clocking.
The floorplan, power grid and budgets are derived in the floorplan document.

Data flow
---------

#. The trace writer takes beats on ``in_*``, checks their markers and writes each row into
   its ring slot, ``slot = row mod 8``.
#. The job dispatcher hands out the pixels of each row in raster order, round robin over
   the four correlators, once the row below is complete.
#. Each correlator reads the nine traces of its pixel in each of three rows through the
   window crossbar, and returns eight result beats, one for each lateral offset.
#. The regression takes the beats back in dispatch order, fits delay against offset and
   sends the pixel on ``out_*``.

Trace store and ring
--------------------

Sixteen single-port 256 x 64 SRAMs (``RM_IHPSG13_1P_256x64_c2_bm_bist``) hold eight depth
rows. Row ``r`` lives in ring slot ``r mod 8``. The bank index is ``{slot[2:0], line[5]}``, so
each slot has a west-half bank (lines 0 to 31) and an east-half bank (lines 32 to 63). The
word address is ``{line[4:0], word[2:0]}``, and word ``w`` holds samples ``4w`` to ``4w+3``, so a
trace is eight words. Byte masks are tied to all ones, the BIST inputs are tied inactive and
``A_DLY`` is tied to 1. Read data is registered in the bank's own read-data register, because
the SRAM's clock to ``A_DOUT`` is 5.3 ns at the slow corner.

Slots
~~~~~

Each slot is in one of three states.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves when
   * - ``FREE``
     - Holds nothing that any pixel still needs
     - the writer takes the first beat of a row for the slot (``WRITING``)
   * - ``WRITING``
     - The writer is filling it
     - the row's 512th beat is written (``COMPLETE``), or the map is abandoned
   * - ``COMPLETE``
     - Holds a whole row of the current or an earlier map
     - the slot is released (``FREE``)

Each slot also has a count of the pixels, dispatched or waiting to be dispatched, that refer
to it. When the dispatcher starts row ``r`` it adds 64 to the count of each distinct slot among
rows ``r-1``, ``r`` and ``r+1`` (clamped to 0 and 127). When the regression has taken the last
result beat of a pixel, 1 is taken from each distinct slot that the pixel referred to.

A ``COMPLETE`` slot holding row ``j`` is released when its count is zero and the dispatcher
has started row ``j+2`` of the same map or has finished the map. The complete flag is
cleared at the release, never when the writer starts to refill the slot. The writer may
start a row only in a ``FREE`` slot, and it stalls (``in_ready`` low) until the slot is free.

The dispatcher starts row ``r`` only when the slots of rows ``r-1``, ``r`` and ``min(r+1, 127)``
are ``COMPLETE``, belong to the map that it is dispatching and are not yet passed. A slot is
passed once the dispatcher has started the row two below the row that it holds, or has
dispatched the last pixel of its map. The "not passed" condition matters: without it, a
``COMPLETE`` slot that is waiting for its last pixels to finish could be taken for a newer
row whenever more pixels are in flight than the ring has spare slots.

A row start and a pixel done that change the count of one slot in the same cycle both take
effect. A slot that is ``WRITING`` when its map is abandoned returns to ``FREE``.
At most four slots are referenced at a time (rows ``r-1`` to ``r+2`` while row ``r`` finishes and
row ``r+1`` starts), so four are free for writing ahead and the ring can't deadlock. The next
map flows in behind the current one without a gap.

Because a slot that is written is ``WRITING`` and a slot that is read is ``COMPLETE``, a bank
never sees a read and a write in the same cycle.

Abandoned maps
~~~~~~~~~~~~~~

A marker error (interface document, "Marker errors") abandons the map being written, and
only that map. If that map is also the one being dispatched, the dispatcher dispatches no
more of its pixels and marks every pixel of it in the in-flight list for discard. A job that
is already offered to a correlator stays offered, because valid is never withdrawn, and is
discarded like the others. A fully received map that is still being dispatched goes on, and
all of its pixels are sent, though those not yet dispatched wait while the block does not run
(``enable`` at 0, or a halt on error).

The abandon reaches the dispatcher a fixed number of cycles after the writer checks the bad
beat, so it can't act on the exact cycle of the error. A pixel of the abandoned map whose last
result beat the regression takes before the abandon reaches the in-flight list may still be
sent, and so may a pixel already in the output register. Every later pixel of the map is
discarded. The window is at most 8 cycles after the writer checks the bad beat. Since the
writer runs at least one row ahead of the dispatcher, such a pixel belongs to a row that was
complete before the error.

The writer then discards beats until a map start with row 0 is offered. Before it accepts
that beat, it waits until every pixel of earlier, fully received maps has been sent and the
results of every abandoned pixel have been taken. The ring then holds nothing that any
pixel needs, so every slot is set ``FREE`` with a count of zero, and the new map starts as
after reset.

Halt on error
~~~~~~~~~~~~~

Release 1.4 adds ``CTRL.halt_on_error`` (interface document, "Halt on error"). The register
file gates ``enable`` with it and with the ``ERRORS`` bits into ``run``, which is 1 when
``enable`` is 1 and either ``halt_on_error`` or every ``ERRORS`` bit is 0. The writer and the
dispatcher take ``run`` where they took ``enable`` before, so a halt is an ``enable`` of 0 in
every respect. ``run`` is combinational from those registers, so it adds no register and no
cycle between an error and the halt.

The interface document's cycle table follows from these rules of the writer, the dispatcher
and the register file, which release 1.4 does not change.

* The writer checks the beat at the head of its input buffer only in a cycle in which ``run``
  is 1, and registers the check's error pulse at the end of that cycle. The pulse reaches
  ``reg_file`` without another register, and ``ERRORS`` takes it at the next edge. An error
  that sets a bit wins over a clear of the same bit in the same cycle.
* The dispatcher loads a job register only in a cycle in which ``run`` is 1, and only when
  that register is empty.
* The register that drives ``in_ready`` is loaded with 1 only in a cycle in which ``run`` is 1
  and the head of the input buffer is empty or taken.

During a halt, pixels already dispatched finish and are sent, the slot counts and the
in-flight list follow them, and the results of abandoned pixels leave the correlators. Pixels
not yet dispatched wait, those of a fully received map included, so a drain that needs them
ends only after the block goes on. A beat that the writer may not check stays in the writer's
two-entry input buffer, and the registered ``in_ready`` lets beats in for two more edges while
it falls, so the buffer holds at most two beats during a halt and loses none.

Correlator arithmetic
---------------------

The arithmetic below is exact integer arithmetic. ``>>`` is a logical and ``>>>`` an arithmetic
shift right, which rounds toward minus infinity. ``bitlen(v)`` is the number of bits of the
unsigned value ``v`` (0 for 0). ``isqrt(v)`` is the largest integer whose square is at most
``v``. Division marked ``div`` truncates toward zero.

Samples
~~~~~~~

Every sample is rounded from 16 to 12 bits as it enters the lanes::

    s12 = clamp((s16 + 8) >>> 4, -2048, 2047)

Windows and sums
~~~~~~~~~~~~~~~~

A pixel at row ``r`` and line ``l`` uses the rows ``q`` in {above, centre, below}, given by the
job's slots. ``x_q[n]`` is sample ``n`` of line ``l`` in row ``q``. For offset ``d`` in -4..-1, +1..+4
the neighbour line is ``m = clamp(l + d, 0, 63)``, and the offset is in the map when
``0 <= l + d <= 63``. ``y_q[j]`` is sample ``j`` of line ``m`` in row ``q``. Offsets outside the map
run on the clamped line, so every pixel takes the same time.

For lag ``k`` in -8..+7::

    C(k)  = sum over q, sum over n = 8..23 of x_q[n] * y_q[n + k]
    Ex    = sum over q, sum over n = 8..23 of x_q[n]^2
    Ey(k) = sum over q, sum over n = 8..23 of y_q[n + k]^2
    Et    = sum over q, sum over j = 0..31 of y_q[j]^2

``C`` fits in 29 bits signed, ``Ex`` and ``Ey`` in 28 bits unsigned and ``Et`` in 29 bits
unsigned (96 samples of -2048 give ``3 * 2^27``, so ``se`` can reach 10).

A correlator reads 204 words for each pixel: words 2 to 5 of the pixel's own trace in each
of the three rows (samples 8 to 23), and all eight words of each neighbour's trace in each
row.

Reduced values
~~~~~~~~~~~~~~

Each energy is cut to at most 20 bits by an even shift, so that its square root scales by a
whole number of bits::

    sx = 2 * ceil(max(0, bitlen(Ex) - 20) / 2)
    se = 2 * ceil(max(0, bitlen(Et) - 20) / 2)
    Exr    = Ex >> sx
    Eyr(k) = Ey(k) >> se
    Cr(k)  = C(k) >>> ((sx + se) / 2)
    Sx     = isqrt(Exr)
    Sy(k)  = isqrt(Eyr(k))
    R(k)   = Sx * Sy(k)

``Exr`` and ``Eyr`` are below ``2^20``, ``Sx`` and ``Sy`` below ``2^10``, and ``Cr`` fits in 22 bits
signed because ``|C(k)|`` is at most ``sqrt(Ex * Ey(k))``.

Peak search
~~~~~~~~~~~

The peak is found on reduced-precision values by cross-multiplication, which compares
``C|C| / Ey`` between lags without a divide::

    Cm(k) = Cr(k) >>> 10          (12 bits signed)
    Em(k) = Eyr(k) >> 8           (12 bits)
    P(k)  = Cm(k) * |Cm(k)|

The search runs from ``k = -8`` upward with ``best = -8``. Lag ``k`` replaces ``best`` when
``P(k) * Em(best) > P(best) * Em(k)``. A tie keeps the lower lag. The result is the peak lag
``k0``.

Normalized correlation
~~~~~~~~~~~~~~~~~~~~~~

For a lag ``k``, the normalized correlation in Q1.15 is::

    rho(k) = 0                                           if R(k) = 0
    rho(k) = sign(Cr(k)) * min(32767, (|Cr(k)| * 2^15) div R(k))   otherwise

Only ``k0`` and its two neighbours are normalized.

Result beat
~~~~~~~~~~~

With ``T = ENERGY_MIN * 256`` (taken from the job), the beat of offset ``d`` follows the first
rule that applies.

.. list-table::
   :header-rows: 1

   * - Rule
     - Delay (bits 15:0)
     - Weight (bits 30:16)
     - End-lag flag (bit 31)
   * - 1. Offset outside the map
     - 0
     - 0
     - 0
   * - 2. ``Ex < T`` or ``(Eyr(k0) << se) < T``
     - ``k0 * 256``
     - 0
     - 0
   * - 3. ``k0 = -8`` or ``k0 = +7``
     - ``k0 * 256``
     - 0
     - 1
   * - 4. Otherwise
     - ``k0 * 256 + delta``
     - ``max(0, rho(k0))``
     - 0

In rule 4 the peak is interpolated by a parabola through ``rho(k0-1)``, ``rho(k0)`` and
``rho(k0+1)``, in units of 1/256 sample::

    num = rho(k0-1) - rho(k0+1)
    den = rho(k0-1) - 2 * rho(k0) + rho(k0+1)
    delta = 0                                              if den >= 0
    delta = -sign(num) * min(128, (|num| * 128) div |den|)  otherwise

Both divides are guarded against a zero divisor: ``rho`` by ``R(k) = 0`` and ``delta`` by
``den >= 0``. So the measurable range is a delay of at most 7 samples at the offset in use.

Cycle budget
~~~~~~~~~~~~

With 8 lag lanes, one (offset, row) takes 2 passes of 16 cycles, so one offset takes 96
cycles of accumulation. The peak search, the normalization of three lags and the
interpolation of one offset overlap the next offset's accumulation. A pixel must take at most
1,200 cycles in a correlator without read contention, so that four correlators deliver a
pixel every 300 cycles. With 4 lanes every figure doubles.

Regression arithmetic
---------------------

The regression takes the eight beats of a pixel. For offset ``d`` it has the delay ``t(d)``
(signed, 8 fraction bits), the weight ``w(d)`` and the end-lag flag. Every beat with the flag
set counts once in ``END_LAG_COUNT``, for sent and discarded pixels alike.

Weights
~~~~~~~

The weights are cut to 8 bits, ``w8(d) = w(d) >> 7``.

Delays that lie outside the lag range can alias to an inner lag, so the offsets ``-1`` and
``+1`` first predict the slope, and offsets whose predicted delay lies outside lags -7 to +6
are dropped. ``s2`` is twice the predicted slope in delay units::

    if w8(-1) > 0 and w8(+1) > 0:   s2 = t(+1) - t(-1)
    else if w8(+1) > 0:              s2 = 2 * t(+1)
    else if w8(-1) > 0:              s2 = -2 * t(-1)
    else:                            every w8(d) = 0

    for every d:  if d * s2 < -3584 or d * s2 > 3072 then w8(d) = 0

``n`` is then the number of offsets with ``w8(d) > 0``.

Fit
~~~

A weighted least-squares line ``t = a + b * d`` is fitted over the offsets::

    S0 = sum w8        S1 = sum w8 * d        S2 = sum w8 * d^2
    T0 = sum w8 * t    T1 = sum w8 * d * t    T2 = sum w8 * t^2
    Db = S0 * S2 - S1^2
    Nb = S0 * T1 - S1 * T0
    Vn = S0 * T2 - T0^2
    B  = (|Nb| * 256) div Db

``B`` is the slope's magnitude in samples per line, with 16 fraction bits. ``Db`` fits in 25
bits, ``Nb`` in 36 bits signed and ``Vn`` in 44 bits. ``B`` stays below ``2^20``, because the
fitted slope is a weighted mean of slopes between pairs of offsets, and 12-bit delays at
neighbouring offsets differ by at most 4095.

Speed and confidence
~~~~~~~~~~~~~~~~~~~~

The first row that applies gives the result.

.. list-table::
   :header-rows: 1

   * - Case
     - Speed
     - Confidence
   * - ``n < 2``
     - 65535
     - 0
   * - ``Nb = 0`` or ``B = 0``
     - 65535
     - 0
   * - ``n = 2``
     - ``min(65535, (PITCH_RATE * 65536) div B)``
     - 0
   * - ``n >= 3``
     - ``min(65535, (PITCH_RATE * 65536) div B)``
     - ``min(255, (255 * B * |Nb|) div (256 * Vn))``

From release 1.2, a pixel whose confidence from this table is below ``CONF_MIN`` (interface
document, Registers) is sent with speed 65535, and with its confidence and position bits as
they are. The regression compares the two at the pixel's result step (interface document, Registers),
in the same cycle in which it chooses between the quotient and the saturated speed. At the reset value 0
no pixel is masked.

Confidence is the coefficient of determination of the weighted fit, ``Nb^2 / (Db * Vn)``,
scaled to 255. A line through two points has no residual, so it says nothing of the fit's
quality, and two offsets give confidence 0. The regression serves one pixel in at most 200
cycles.

The regression takes pixels in dispatch order, but each correlator sends a pixel's beats one
offset at a time over the whole pixel. Each correlator therefore has a buffer for all eight
beats of a pixel, with a registered ready, so that a correlator whose pixel is not the oldest
never waits on ``res_ready``. With two-entry buffers the correlators stalled behind the oldest
pixel and the block delivered a pixel every 497 cycles instead of 211.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``swe_mapper``
     - both
     - Top level: reset synchronizers and the units below
   * - ``trace_writer``
     - core
     - Input skid buffer, marker checks, bank write port
   * - ``job_dispatcher``
     - core
     - Slot states and counts, jobs to the four correlators, in-flight pixel list
   * - ``trace_store``
     - core
     - Sixteen ``trace_bank`` wrappers with their write and read select
   * - ``trace_bank``
     - core
     - One SRAM, its tied pins and its gated read-data register
   * - ``window_crossbar``
     - core
     - Four request skid buffers, sixteen round-robin arbiters, a one-hot select register
       for each port and bank beside each channel's banks, four port data registers
   * - ``swe_correlator``
     - core
     - The partition (sample buffers, lag lanes, shared squarer, peak search, square root,
       divider, interpolation, read sequencer, result port)
   * - ``speed_regression``
     - core
     - Four result buffers of one pixel (eight beats) each, the fit, one iterative divider,
       the output register
   * - ``reg_file``
     - core
     - Registers, counters and the core side of the control crossing
   * - ``ctrl_port``
     - ctrl
     - The four-phase control port and the control side of the crossing
   * - ``skid_buffer``, ``clock_gate``, ``bit_sync``, ``reset_sync``
     - any
     - Shared wrappers. ``clock_gate`` holds ``sg13g2_slgcp_1``.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Signals are named from the point of view of the unit that drives them.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Rule
   * - ``trace_writer`` to ``trace_store``
     - ``wr_en``, ``wr_bank[3:0]``, ``wr_addr[7:0]``, ``wr_data[63:0]``
     - Registered. The SRAM takes the write at the next edge.
   * - ``window_crossbar`` to ``trace_store``
     - ``bank_rd_en[15:0]``, ``bank_rd_addr[15:0][7:0]``
     - Combinational from the request registers through the arbiters, into the SRAM
       address latch (edge 2)
   * - ``trace_store`` to ``window_crossbar``
     - ``bank_rd_data[15:0][63:0]``
     - From the bank read-data registers (edge 3)
   * - ``window_crossbar`` to ``reg_file``
     - ``stall_count_inc[1:0]``
     - Number of requests that lost their bank this cycle (0 to 3)
   * - ``job_dispatcher`` to ``speed_regression``
     - ``tag_valid``, ``tag_corr[1:0]``, ``tag_line[5:0]``, ``tag_row_first``,
       ``tag_map_first``, ``tag_discard``
     - The oldest pixel in flight, from registers
   * - ``speed_regression`` to ``job_dispatcher``
     - ``pixel_done``
     - One-cycle pulse: the oldest pixel's last beat is taken, and the pixel is sent or
       discarded
   * - ``job_dispatcher`` and ``trace_writer`` to ``reg_file``
     - ``status_row[6:0]``, ``status_busy``, ``status_discarding``, ``status_draining``,
       ``err_row``, ``err_early_start``, ``err_outside_map``, ``err_start_row``
     - Error signals are one-cycle pulses from the writer's registers, with no other register
       before ``ERRORS``
   * - ``reg_file`` to units
     - ``enable`` up to release 1.3, ``pitch_rate[15:0]``, ``energy_min[15:0]``, and
       ``conf_min[7:0]`` to ``speed_regression`` from release 1.2
     - Registered
   * - ``reg_file`` to ``trace_writer`` and ``job_dispatcher``
     - ``run``, in place of ``enable`` from release 1.4
     - Combinational from the ``CTRL`` and ``ERRORS`` registers, with no register on the way
       to either unit (see `Halt on error`_)
   * - ``speed_regression`` to ``reg_file``
     - ``pixel_sent``, ``end_lag``
     - One-cycle pulses
   * - ``ctrl_port`` to ``reg_file``
     - ``acc_req``, ``acc_write``, ``acc_addr[15:0]``, ``acc_wdata[31:0]``
     - ``acc_req`` is a level, synchronized in ``reg_file``. The rest are held and change
       only while ``acc_req`` and ``acc_done`` are both low.
   * - ``reg_file`` to ``ctrl_port``
     - ``acc_done``, ``acc_rdata[31:0]``
     - ``acc_done`` is a level, synchronized in ``ctrl_port``. ``acc_rdata`` is held and
       changes only while ``acc_req`` is high and ``acc_done`` low.

Planned size
------------

The plan estimated 17,000 cells for the partition and 14,000 for the top level, about 82,000
for the block with its four partitions. The frozen RTL synthesizes larger, so the planned size
of each level is now its synthesized count at the slow corner, with registers kept by name
and ``LAG_LANES`` = 4. No function was added or removed to move these counts. The cell
counts of the locked limits (34,000 for the partition and 28,000 for the top, which the
sign-off's size check lets grow to 51,000 and 42,000 logic cells) are not changed. The figures
come from run swe_mapper-signoff-4, ``make signoff`` from a clean checkout of commit 6232aaf,
and are release 1.1's synthesis. Releases 1.2 and 1.4 changed the routed top by ECO, and
release 1.5 builds both changes and its clock gates from the RTL (README, Planned size, gives
its counts).

.. list-table::
   :header-rows: 1

   * - Level
     - Plan estimate
     - Synthesized cells
     - Registers
     - Logic cells at sign-off
     - Cells as placed
   * - ``swe_correlator``, each of four
     - 17,000
     - 18,960
     - 4,446
     - 18,211
     - 22,422
   * - ``swe_mapper`` top level
     - 14,000
     - 21,036
     - 3,948
     - 19,477
     - 34,524
   * - Block
     - 82,000
     - 96,876
     - 21,732
     - 92,321
     - 124,212

Synthesized cells leave out the sixteen SRAMs and the four partition instances. Logic cells
at sign-off are the sign-off's count of the routed netlist with buffers and tie cells left
out. Cells as placed are the sign-off's count of the routed layout, every instance but the
filler cells, SRAMs and partitions. Placement adds the clock trees, the scan enable trees,
the buffers of timing repair, a tie cell for each tied pin, the hold delay cells and, at the
top, the antenna diodes.

The split by unit below comes from a second synthesis of the same RTL and settings with every
unit boundary kept (``make synth-units`` on the build of run swe_mapper-signoff-4), rolled up
by ``scripts/unit_cells.py``. Keeping the boundaries costs 517 cells in the partition and 871
at the top, so the units add up to 19,477 and 21,907 cells.

In the partition the difference from the plan lies in the registers. The plan counted about
2,850 flip-flops and synthesis keeps 4,446, 1,596 more, while the other cells (14,514 against
about 14,150) are within 3% of the plan. The peak search keeps the sums of all 16 lags and a
snapshot of them, so that the back end overlaps the next offset, and the sample store keeps
the x, load and compute buffers (correlator document, Size and timing).

.. list-table:: ``swe_correlator`` by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``corr_peak_search``
     - 6,676
     - 1,454
   * - ``corr_mac_array`` (four lanes of about 1,030 cells)
     - 4,217
     - 626
   * - ``corr_sample_store``
     - 3,966
     - 1,415
   * - ``corr_normalize`` (square root 258, divider 439)
     - 2,347
     - 237
   * - ``corr_energy``
     - 1,535
     - 558
   * - Job skid buffer
     - 265
     - 65
   * - ``corr_read_sequencer``
     - 196
     - 31
   * - ``corr_accumulate_control``
     - 144
     - 25
   * - Partition top and reset synchronizer
     - 131
     - 35
   * - Total
     - 19,477
     - 4,446

The plan gave the top level one figure with no split by unit, so its 7,036 extra cells can't
be laid against units one by one. Most of them are in the regression, which holds 9,692 cells.
Its result buffers hold a whole pixel for each correlator (see `Regression arithmetic`_),
which takes 3,120 cells in four buffers of eight beats, and its weighted sums take 4,022. The
crossbar's three channel selects take 3,859 cells.

.. list-table:: ``swe_mapper`` top level by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``speed_regression`` (result buffers 3,120, sums 4,022, divider 704, control and fit
       1,846)
     - 9,692
     - 1,433
   * - ``window_crossbar`` (channel selects 3,859, arbiters 826, request buffers 449, port
       registers and joining 946)
     - 6,080
     - 490
   * - ``job_dispatcher``
     - 2,107
     - 491
   * - ``trace_store`` (sixteen ``trace_bank`` read-data registers and the write select)
     - 2,004
     - 1,040
   * - ``trace_writer``
     - 1,015
     - 252
   * - ``reg_file``
     - 685
     - 168
   * - ``ctrl_port``
     - 229
     - 70
   * - Reset synchronizers and the top module's own cells
     - 95
     - 4
   * - Total
     - 21,907
     - 3,948

Clocks, resets and scan
-----------------------

``core_clk`` clocks everything but the control side of the control port, which runs on
``ctrl_clk``. The two clocks are asynchronous. Only two kinds of signal cross between them:
the request and done levels, each through a two-flop synchronizer, and the held words,
which are qualified by those levels.

Each reset is asserted asynchronously and released through a two-flop synchronizer. The top
synchronizes ``core_rst_n`` and ``ctrl_rst_n`` once each. Each partition synchronizes the raw
``core_rst_n`` itself. In scan shift, ``test_mode`` bypasses every reset synchronizer.

Clock gates (``sg13g2_slgcp_1`` behind ``clock_gate``, test enable from ``scan_en``) are placed
in front of register groups that hold their value on most cycles. In each partition they cover
the lane accumulators, the sample buffers, the window energies, the peak search's pipeline
stages, best lag and window, the normalizer's quotients and the result word. At the top they
cover each bank's read-data register, the crossbar's port data registers, the writer's write
data, the dispatcher's counts, in-flight list and job words, and the regression's stored beats,
result buffers and divider.

A gate's enable is decoded from registers of its own level and never from a pin, because the
gate must see its enable earlier than its flip-flops would by the delay of the gated clock
tree. Where the exact load needs a pin or a deep decode, the gate opens on a wider register
decode and the load stays behind it as a data enable. The peak search's stages and the
crossbar's port data registers have no load condition of their own. The stage gate stays open
for three cycles after each search, and each port gate for one cycle after each read and after
reset, so these registers take the same values as free-running ones.

Every flip-flop that the function uses is on a scan chain. Each partition has two
chains, and the top has two ``core_clk`` chains and one ``ctrl_clk`` chain, so no chain crosses
a clock domain and no lock-up latch is needed. No chain ends on a synchronizer's first stage.
The spare flip-flops (floorplan document, Spare cells) are on no chain until a change uses
one. From release 1.5 ``halt_on_error`` and ``CONF_MIN`` are registers of the RTL on the
chains like the rest, and no spare is used (integration notes, Scan). After scan every flip-flop holds
shifted values, so both resets must be asserted before functional use.
