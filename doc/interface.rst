Interface of swe_mapper
=======================

swe_mapper takes displacement traces from the displacement estimator, keeps eight depth
rows of them in its trace store, correlates every pixel against its lateral neighbours and
sends one speed, confidence and position word per pixel to the scan converter. This document
gives everything that is seen at its ports and registers, and at the ports of the correlator
partition ``swe_correlator``. A testbench can be written from it and from the specification's
sections "Correlator arithmetic" and "Regression arithmetic".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 133.33 MHz (7.5 ns). Every port except the control port is timed on it.
   * - ``ctrl_clk``
     - in
     - Control port clock, 50 MHz (20 ns), asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - Core domain reset, active low. Asserted asynchronously, released through a
       two-flop synchronizer in each partition and at the top.
   * - ``ctrl_rst_n``
     - in
     - Control domain reset, active low, asserted asynchronously and released through a
       two-flop synchronizer.

In scan shift mode both clock ports are driven at 25 MHz, ``scan_en`` and ``test_mode`` are 1,
and ``test_mode`` bypasses every reset synchronizer.

Handshake rule
--------------

Every valid/ready interface, at the top and at the partition, works the same way. A beat
moves in a cycle exactly when valid and ready are both high at the pins at the rising clock
edge. The receiver drives ready from a register, backed by a two-entry skid buffer, so ready
may fall one cycle after the receiver fills. The sender drives valid and data straight from
its output register, and that register takes ready straight from its pin. Once valid is
high, the sender holds valid and data until the beat moves. Ready is therefore the one input
of an interface that reaches logic ahead of a register. Every other input is captured in a
register at the pin and every output comes from a register, so no combinational path runs
from an input port to an output port.

Input from the displacement estimator
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``in_valid``
     - in
     - A beat is offered.
   * - ``in_ready``
     - out
     - The block can take a beat. Registered. Low during core reset, while the control
       register bit ``enable`` is 0, while the block is halted on an error (see `Halt on
       error`_), and while the ring has no free slot for the row.
   * - ``in_data[63:0]``
     - in
     - Four consecutive time samples of one trace, each 16-bit two's complement. Sample
       ``4j`` of beat ``j`` is in bits 15:0, sample ``4j+3`` in bits 63:48.
   * - ``in_mark[7:0]``
     - in
     - Bits 6:0 give the depth row of the beat (0 to 127). Bit 7 is set on the first beat
       of a map.

A map is 128 depth rows of 64 lateral lines, each line a trace of 32 samples. A row arrives
as 512 beats: line 0 to line 63, and within a line eight beats in sample order. Rows arrive
in order 0 to 127. The first beat of row 0 carries ``in_mark[7] = 1``, and no other beat
does. The next map may follow the last beat of row 127 without a gap.

Marker errors
~~~~~~~~~~~~~

The block counts the beats of the map that it is receiving, so it knows the row that the
next beat must carry. A beat breaks the order when

* bit 7 is 0 and bits 6:0 differ from the expected row (this covers a row of fewer or more
  than 512 beats, and a skipped or repeated row), or
* bit 7 is 0 and no map is being received (a beat after row 127 or after an abandoned map
  that is not a map start), or
* bit 7 is 1 and bits 6:0 are not 0, or
* bit 7 is 1 while the previous map is still incomplete (an early map start).

Each case sets its own bit in ``ERRORS`` (see below). The map being received is then
abandoned. A fully received map that is still being processed is not abandoned, and all of
its pixels are sent, those not yet dispatched once the block runs (see `Halt on error`_).
Pixels of the abandoned map that were not yet dispatched are never dispatched, and results of
its pixels that are already in the correlators are discarded.
No pixel of the abandoned map appears on ``out_data`` whose last result was taken more than 8
cycles after the block checked the bad beat, and at most one of its pixels appears after that
edge. A beat that waits in the input buffer behind a beat that is not yet written, such as a
row's first beat that waits for a free slot, is checked once that beat is written. Every pixel
that is sent is correct.

After an error the block takes and discards beats until a beat with ``in_mark[7] = 1`` and
row 0 is offered. That beat starts a new map. An early map start that is itself well formed
starts the new map in the same way, after abandoning the old one. Before it takes the first
beat of the new map, the block holds ``in_ready`` low until every pixel of earlier, fully
received maps has been sent and the results of every abandoned pixel have left the
correlators. It then clears every slot of the ring, and the new map starts as after reset.
The first pixel of the new map carries ``out_data[7] = 1``.

Output to the scan converter
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``out_valid``
     - out
     - A pixel is offered. Registered, low during core reset.
   * - ``out_ready``
     - in
     - The scan converter takes the pixel.
   * - ``out_data[31:0]``
     - out
     - Bits 31:16 speed in mm/s, unsigned, saturating at 65535, and 65535 also when the
       confidence is below ``CONF_MIN`` (release 1.2). Bits 15:8 confidence, 255 best. Bit 7 first pixel of a map (row 0, line 0). Bit 6 first pixel of a depth row
       (line 0). Bits 5:0 lateral line.

Pixels leave in raster order, row 0 line 0 first. Every pixel of every row that is
complete at the block, and whose row below (row ``r+1``, or row 127 for row 127) is complete
too, is eventually sent, provided ``out_ready`` is eventually high and the block runs
(``enable`` at 1 and the block not halted).

Control port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Request level of a four-phase handshake.
   * - ``reg_ack``
     - out
     - Acknowledge level. Registered.
   * - ``reg_write``
     - in
     - 1 for a write, 0 for a read. Held with ``reg_req``.
   * - ``reg_addr[15:0]``
     - in
     - Byte address. Held with ``reg_req``.
   * - ``reg_wdata[31:0]``
     - in
     - Write data. Held with ``reg_req``.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high after a read. Registered.

All control port signals are synchronous to ``ctrl_clk``. An access runs in four phases:

1. The controller drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``.
   It holds them until ``reg_ack`` rises.
2. The block performs the access in the core domain and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from the same edge and holds until ``reg_ack`` falls.
3. The controller lowers ``reg_req``.
4. The block lowers ``reg_ack``. The controller may raise ``reg_req`` again from the next
   cycle after it sees ``reg_ack`` low.

An access takes about five ``ctrl_clk`` cycles and six ``core_clk`` cycles from ``reg_req``
to ``reg_ack`` with both clocks running (140 ns at the rated clocks). Every access is acknowledged, an unmapped one
included.

Registers
~~~~~~~~~

Addresses are byte addresses of 32-bit registers. An address that is not in the table (any
address with bits 1:0 not zero among them) reads 0 and ignores writes. Bits not named in a
register read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5357_0308 at 8 lanes
     - 31:16 0x5357, 15:8 version (0x03 from release 1.4, 0x02 in releases 1.2 and 1.3, 0x01
       before), 3:0 ``LAG_LANES`` of the correlators (4 or 8). Release 1.3 laid the block out
       again from release 1.2's RTL, so it behaves as release 1.2 at every port and register.
       Release 1.5 is a new layout of release 1.4's function, built from RTL that holds it, so
       it keeps version 0x03 and behaves as release 1.4 at every port and register.
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - 0 ``enable``: 1 lets the block take beats and dispatch pixels. 1 ``halt_on_error``: 1
       halts the block while any ``ERRORS`` bit is set (see `Halt on error`_). Bit 1 was added
       in release 1.4.
   * - 0x0008
     - ``PITCH_RATE``
     - RW
     - 3000
     - 15:0 lateral pitch over slow-time sample period, in mm/s
   * - 0x000C
     - ``ENERGY_MIN``
     - RW
     - 16
     - 15:0 window energy threshold, in units of 256 squared 12-bit samples
   * - 0x0010
     - ``STATUS``
     - RO
     - 0
     - 6:0 row being dispatched, the next row from the dispatch of a row's last pixel on, kept
       while no map is dispatched, 8 ``busy`` (a pixel is in flight, or a started row has
       pixels left), 9
       ``discarding`` (beats are being discarded after an error), 10 ``draining`` (a map start
       waits for earlier pixels)
   * - 0x0014
     - ``ERRORS``
     - W1C
     - 0
     - 0 ``row_error`` (wrong row number), 1 ``early_start`` (map start before the previous
       map was complete), 2 ``outside_map`` (beat with no map being received), 3
       ``start_row`` (map start with a row other than 0)
   * - 0x0018
     - ``PIXEL_COUNT``
     - RO
     - 0
     - 31:0 pixels sent on ``out_*``, wrapping
   * - 0x001C
     - ``STALL_COUNT``
     - RO
     - 0
     - 31:0 read requests that waited one cycle because another port was granted their
       bank, summed over the four ports, wrapping
   * - 0x0020
     - ``END_LAG_COUNT``
     - RO
     - 0
     - 31:0 offsets dropped because their peak lay at lag -8 or +7, wrapping
   * - 0x0024
     - ``CONF_MIN``
     - RW
     - 0
     - 7:0 least confidence for which a speed is sent. A pixel whose confidence is below it
       is sent with speed 65535. Added in release 1.2.

``enable`` stops the intake and the dispatcher only. Pixels already dispatched still finish
and are sent, and pixels not yet dispatched wait, those of a fully received map included.
``PITCH_RATE`` is read when a pixel's speed is computed, ``CONF_MIN`` at the pixel's result
step, and ``ENERGY_MIN`` when a pixel is dispatched, so a write takes effect
from the next pixel that reaches that step. A pixel's result step is the core cycle that ends
at the edge where its word appears on ``out_data``. No result step comes while an earlier word
waits on ``out_ready``, because the block forms a word only once the one before it has been
taken. At its reset value ``CONF_MIN`` masks no
pixel, so the block sends what release 1.1 sent until software writes it.

Halt on error
~~~~~~~~~~~~~

From release 1.4, you can have the block stop on a marker error until software has dealt with
it. While ``halt_on_error`` is 1 and any bit of ``ERRORS`` is set, the block is halted and
behaves exactly as with ``enable`` at 0: ``in_ready`` is low, the dispatcher issues no pixel,
pixels already dispatched finish and are sent, and pixels not yet dispatched wait. No beat
after the one in error is written, and no pixel is dispatched after edge ``n+2`` of the table
below, until the block goes on. ``CTRL.enable`` still reads as written. No bit shows the halt
itself. The block is halted while ``CTRL`` reads 0x3 and ``ERRORS`` is not 0.

``halt_on_error`` is 0 after reset. At 0 the block does what release 1.3 does, apart from the
``ID`` version and the read-back of ``CTRL`` bit 1. Every write of ``CTRL`` writes both bits,
so to change one, read ``CTRL`` and write it back with that bit changed. Note that release 1.3
ignored writes to bit 1, so a driver written for it clears ``halt_on_error`` when it writes
0x1 to start the block, and turns the halt on when it writes all ones.

The block runs in a core cycle when, after the ``core_clk`` edge that starts the cycle,
``enable`` is 1 and either ``halt_on_error`` or ``ERRORS`` is 0. The dispatcher places a job
only in an empty job register, so every job that it issues raises ``job_valid`` of its
partition. It raises no ``job_valid`` at the edge that ends a cycle in which the block does not
run, and ``in_ready`` is low at the edge after that one. A job placed before the halt stays
offered, and its partition can take it while the block is halted. A write of ``enable`` takes
effect with the same timing, counted from the edge at which the write is performed. A write
that sets ``halt_on_error`` while an ``ERRORS`` bit is set halts the block in the same way from
its own edge, so clear ``ERRORS`` before you set ``halt_on_error`` unless you want the halt.

The cycles below are counted in ``core_clk`` edges at the ports, and a port is high or low at
an edge as that edge samples it. A beat is taken at edge ``n``. The block checks a beat's
marker at edge ``n+1`` when no earlier beat waits in its two-entry input buffer, which is the
case while beats flow. With ``halt_on_error`` at 1, a beat that breaks the order (see `Marker
errors`_) has these effects.

.. list-table::
   :header-rows: 1

   * - Edge
     - Effect
   * - ``n``
     - The beat is taken.
   * - ``n+1``
     - The beat is checked. The block can take a beat.
   * - ``n+2``
     - ``ERRORS`` holds the new bit (a read performed at this edge still returns the value
       before it), and the block is halted from this edge. The dispatcher can issue a job at
       this edge, the last one. The next beat is checked if it was taken at ``n+1``. The block
       can take a beat.
   * - ``n+3``
     - The dispatcher issues no job from this edge on. The block can take a beat, the last
       one.
   * - ``n+4``
     - ``in_ready`` is low from this edge until the block goes on.

So the block takes at most three beats after the one that set the bit. A beat taken at
``n+1`` is checked before the halt, and is written or discarded like any other. If it breaks
the order too, its bit is set at ``n+3``, so after a wrong row number in a stream without gaps
``ERRORS`` reads 0x5 (``row_error``, and ``outside_map`` of the next beat, which is
discarded). The beats taken at ``n+2`` and ``n+3`` are held in the input buffer and are
checked first, in order, once the block goes on. No beat is lost, except by a core reset.

A map start with row 0 that ends a map early, or that follows a marker error, waits at the
head of the input buffer until the drain has ended (see `Marker errors`_), as in release 1.3,
and takes one of its two entries meanwhile. If the beat that set the bit is an early map start
with row 0, ``in_ready`` is low from ``n+2`` and the block takes one more beat, at ``n+1``,
which it holds. If the beat taken at ``n+1`` is a map start with row 0, ``in_ready`` is low
from ``n+3`` and the block holds the one beat taken at ``n+2``. While the block is halted the
results of abandoned pixels still leave the correlators, but the pixels of a fully received
map that are not yet dispatched wait, so the drain ends only after the block goes on if any
remain. The new map's first beat is written once the block runs and the drain has ended. A
beat that waited in the input buffer is checked later, at an edge ``k``, and the table then
counts from ``k-1`` in place of ``n``.

The block goes on at the core edge ``w`` at which the write that clears the last set bit is
performed. The dispatcher can issue a job from ``w+1``, the held beats are checked at ``w+1``
and ``w+2``, and ``in_ready`` is high from ``w+2``, unless the first held beat must wait for a
free slot or for the drain. The control port takes an access, read or write, at the second
``ctrl_clk`` edge at which ``reg_req`` is high, once the previous access has ended, and passes
it to the core at the next ``ctrl_clk`` edge. The previous access has ended at the second ``ctrl_clk`` edge after the third
``core_clk`` edge after its ``reg_ack`` rose. The core's two-flop synchronizer and its access
cycle put ``w`` at the third ``core_clk`` edge after the edge at which the port passes the
access, or the fourth when the synchronizer's first stage resolves late. The core domain reports the access as done at
``w+1``, and ``reg_ack`` rises at the third ``ctrl_clk`` edge after ``w+1``, or the fourth.
With both clocks at their rated frequency, edge ``w+2`` therefore comes at least 32.5 ns
before ``reg_ack`` rises.

After any marker error but an early map start with row 0, the block discards beats until a
map start with row 0, and ``STATUS.discarding`` is 1. Every beat with ``in_mark[7]`` at 0
that it discards sets ``outside_map``, and a map start with a row other than 0 sets
``start_row``, so with ``halt_on_error`` at 1 it halts again on the first held beat of the
broken map, which is checked at ``w+1`` and takes the place of edge ``n+1`` in the table. Each
clear then lets the block take at most two more beats, and the rest of a map can take tens of
thousands of clears. To go on after a halt, read ``STATUS`` and ``ERRORS``, then follow the
case that applies.

* ``STATUS.discarding`` is 0. Write the value that you read back to ``ERRORS``, and read
  ``ERRORS`` again. Repeat until it reads 0. A second bit can come one edge after the first
  (see the table), so the first write can leave the block halted.
* ``STATUS.discarding`` is 1. Follow these steps.

  #. Write 0x1 to ``CTRL``. The block goes on and discards the rest of the broken map without
     halting.
  #. Read ``STATUS`` until ``discarding`` and ``draining`` are both 0. The next map has then
     started.
  #. Write 0x3 to ``CTRL``. ``ERRORS`` still holds its bits, so the block halts from this
     write, and ``ERRORS`` keeps its value from then on.
  #. Read ``STATUS``. If ``discarding`` or ``draining`` is 1, the next map had a marker error
     before step 3 and was abandoned without a halt. Start again from the top.
  #. Read ``ERRORS``, and write the value that you read back to it. The block goes on.

  Between steps 1 and 3 a marker error does not halt the block, and its bit may already be
  set. Step 4 misses such an error only when its discard or drain has ended before ``STATUS``
  is read.

.. list-table::
   :header-rows: 1

   * - While the block is halted
     - Outcome
   * - ``CTRL`` is written with ``enable`` 1 and ``halt_on_error`` 0
     - The block goes on from the write's edge ``w`` as above. ``ERRORS`` keeps its bits.
   * - ``CTRL`` is written with ``enable`` 0
     - The block stays stopped. Clearing ``ERRORS`` does not start it, and the held beats
       wait until ``enable`` is written to 1 with ``halt_on_error`` or ``ERRORS`` at 0.
   * - ``core_rst_n`` is asserted
     - Every core register takes its reset value, so ``enable``, ``halt_on_error`` and
       ``ERRORS`` are 0. The held beats are lost with the map in progress, and the block
       starts as after any core reset. A control access that waited through the reset is
       performed after the release (see `Resets`_), so a write of ``CTRL`` that waited sets
       both bits from its own edge.
   * - ``ctrl_rst_n`` is asserted
     - The core registers keep their values, so the block stays halted, unless the access
       that the reset cuts is a write of ``ERRORS`` or ``CTRL`` that the core domain had
       already seen. That write is performed once (see `Resets`_) and takes effect as above.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A hardware event that sets an ``ERRORS`` bit in the same cycle as a write of 1 to that bit
  leaves the bit set. With ``halt_on_error`` at 1 the block halts at that edge, or stays
  halted.
* A write of 1 to one ``ERRORS`` bit in the cycle in which an event sets another bit clears the
  first and sets the second. ``ERRORS`` is not 0 after that edge, so a halted block stays
  halted without a cycle of running. This happens, for example, when software writes 0x1 to
  ``ERRORS`` without reading it first and the write is performed at edge ``n+3`` of `Halt on
  error`_, the edge at which the next beat sets ``outside_map``. ``ERRORS`` then reads 0x4.
* A write of ``CTRL`` in the cycle in which an event sets an ``ERRORS`` bit takes effect
  together with it, and the block runs or halts from that edge by the new values. A write that
  sets ``halt_on_error`` at edge ``n+2`` halts the block exactly as if the bit had been 1
  before, and one that clears it at ``n+2`` leaves the block running.
* A read of a counter in the cycle in which it counts returns the value before the count.
* A write to ``CONF_MIN`` in the same core cycle as a pixel's result step leaves that pixel
  judged against the old value. Every pixel whose result step comes in a later cycle is
  judged against the new value. Seen at the ports, a word that appears on ``out_data`` after
  the write's ``reg_ack`` has risen is judged against the new value, one that appeared before
  its ``reg_req`` rose against the old value, and one in between against either. A word that
  waits on ``out_ready`` keeps what it was given at its result step.
* Between core and control domains there is one access at a time, so two accesses never
  meet, and a write of ``CTRL`` never falls in the same cycle as a clear of ``ERRORS``. A new
  access can't start before the previous one's ``reg_ack`` has fallen.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - 1 shifts every chain. Also the test enable of every clock gate.
   * - ``test_mode``
     - in
     - 1 bypasses every reset synchronizer, so the reset ports reach the flip-flops
       directly.
   * - ``scan_in[10:0]``
     - in
     - Chain inputs. Chains 0 to 7 run through the partitions (``u_corr0`` chains 0 and 1 on
       bits 1:0, ``u_corr1`` on bits 3:2 and so on). Chains 8 and 9 are the top's
       ``core_clk`` chains, chain 10 its ``ctrl_clk`` chain.
   * - ``scan_out[10:0]``
     - out
     - Chain outputs, in the same order.

In functional mode ``scan_en`` and ``test_mode`` must be 0. After scan every flip-flop holds
shifted values, ``enable``, ``halt_on_error`` and ``ERRORS`` among them, so assert both resets
before functional use.

Resets
------

A reset of one domain alone has these effects.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 4 cycles of ``core_clk`` (30 ns), and 3 cycles of ``ctrl_clk`` (60 ns) while a
       control access is in progress
     - Every core register returns to its reset value: the ring is emptied, maps in
       progress are lost, the registers take their reset values, and ``enable`` and
       ``halt_on_error`` are 0.
       ``in_ready`` and ``out_valid`` are low from the assertion until one cycle after the
       synchronized release at the earliest. The trace store's contents are kept but are
       never read before they are written again. The core domain performs no control
       access while it is in reset. ``reg_ack`` can still rise at the first or second
       ``ctrl_clk`` edge after the assertion, for an access that the core domain performed
       before it, and a read then returns its whole word. If ``core_rst_n`` falls within
       the last ``ctrl_clk`` cycle before the edge at which ``reg_ack`` would have risen,
       ``reg_ack`` rises at that edge. The reset clears what a write acknowledged in this
       way has set. ``reg_ack`` rises at no later edge while the core domain is in reset.
       Any other access that has not been acknowledged waits, and is performed once after
       the core domain leaves reset, even if the core domain had performed it before the
       reset, which clears what it did.
   * - ``ctrl_rst_n``
     - 4 cycles of ``ctrl_clk`` (80 ns), and at least 40 ns
     - The control port returns to idle and ``reg_ack`` falls. The core domain runs on. An
       access cut by the reset takes effect in full or not at all: a write that the core
       domain had already seen is written once, and any other is dropped. After the release
       the port waits until the core domain has ended the cut access before it takes
       ``reg_req`` again. The controller must lower ``reg_req`` while ``ctrl_rst_n`` is low,
       because a request that is high after the release is a new access. The registers in
       the core domain keep their values.

Both resets may be asserted together, and in any order, with the same effects. The control
port's held address, write flag and write data and the register file's read data have no reset
and change only under the handshake, and no reset's assertion starts an access or a read in
either domain. A reset of one domain reaches the other domain's logic only through a
synchronizer stage in that domain, so a value that the other domain samples under the
handshake never changes with the reset.

The partition swe_correlator
----------------------------

Each of the four instances ``u_corr0`` to ``u_corr3`` has these ports. Every port is registered
inside the partition next to its pin, ready inputs aside, and follows the handshake rule.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - ``core_clk``
   * - ``rst_n``
     - in
     - Raw ``core_rst_n``, synchronized inside
   * - ``job_valid``, ``job_ready``
     - in, out
     - A pixel job from the dispatcher
   * - ``job_line[5:0]``
     - in
     - Lateral line of the pixel
   * - ``job_slot_above[2:0]``, ``job_slot_centre[2:0]``, ``job_slot_below[2:0]``
     - in
     - Ring slots of rows ``r-1``, ``r`` and ``r+1``, clamped to rows 0 and 127 at the map's
       edges
   * - ``job_energy_min[15:0]``
     - in
     - Value of ``ENERGY_MIN`` when the pixel was dispatched
   * - ``rd_req_valid``, ``rd_req_ready``
     - out, in
     - Read request to the crossbar. ``rd_req_valid`` is low in reset.
   * - ``rd_req_bank[3:0]``
     - out
     - Bank index ``{slot, line[5]}``
   * - ``rd_req_addr[7:0]``
     - out
     - Word address ``{line[4:0], word}``, word ``w`` holding samples ``4w`` to ``4w+3``
   * - ``rd_data_valid``
     - in
     - Read data is on ``rd_data``. There is no ready: the partition takes every word.
   * - ``rd_data[63:0]``
     - in
     - Read data, in request order, sample ``4w`` in bits 15:0
   * - ``res_valid``, ``res_ready``
     - out, in
     - One result beat. ``res_valid`` is low in reset.
   * - ``res_data[31:0]``
     - out
     - Bit 31 end-lag flag, bits 30:16 weight (correlation in Q0.15, 0 to 32767), bits
       15:0 delay in samples, signed, 8 fraction bits
   * - ``scan_en``, ``test_mode``
     - in
     - As at the top
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - The partition's two chains

A job produces exactly eight result beats, one for each offset in the order -4, -3, -2, -1,
+1, +2, +3, +4. A partition takes jobs and returns results in order, and may hold one job in
its skid buffer while it works on another.

The partition may send a read request at most once a cycle. When no other port wants the
bank, the crossbar puts the word on ``rd_data`` after the fourth edge from the request
register's edge, and the word reaches the lane sample registers at the sixth (see `Read
latency`_). Each cycle that the request waits in arbitration adds one. Words return to each
port in request order.

Read latency
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Path into it
   * - 0
     - partition request register
     -
   * - 1
     - top request register in the port column
     - partition pin to port column
   * - 2
     - SRAM address latch
     - per-bank round-robin arbitration and address select, across the array
   * - 3
     - bank read-data register
     - SRAM access
   * - 4
     - port data register in the port column
     - 16-to-1 select by the registered grant, across the array
   * - 5
     - partition input register
     - port column to partition pin
   * - 6
     - lane sample registers
     - rounding to 12 bits and fan-out to the lanes

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank grants one read a cycle among the requests at the heads of the four request
buffers. The grant is round robin: the port after the one last granted at that bank comes
first. A request that loses waits at the head of its buffer, and the requests behind it wait
too, so each port's words stay in order. Each port that loses counts once a cycle in
``STALL_COUNT``.

The writer owns one bank at a time and only writes to a slot that no pixel refers to, so a
bank never sees a read and a write in the same cycle.
