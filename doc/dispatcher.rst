Trace writer and job dispatcher
===============================

The trace writer and the job dispatcher sit together in the centre slot of the bank array,
under the ``in_*`` pins. The writer takes beats from the displacement estimator, checks
their markers and writes each row into its ring slot. The dispatcher keeps the state of the
eight slots, starts a depth row once its three rows are in the ring, hands the row's 64
pixels to the four correlators and keeps the list of pixels in flight for the regression.
Both run on ``core_clk`` and are reset by the top's synchronized core reset.

Every state transition of the two units and of their ports is written below as a numbered
temporal property, before the RTL. Each property is an ``assert property`` in the module
that owns the state, and each has a ``cover property`` of the same number, so that a
simulation shows every transition taken.

Ports
-----

Ports that leave the pair carry the names of the specification's internal interfaces.
Vectors with two ranges are packed arrays indexed by correlator.

trace_writer
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - ``core_clk``
   * - ``rst_n``
     - in
     - 1
     - Synchronized core reset, active low
   * - ``enable``
     - in
     - 1
     - ``CTRL.enable`` from ``reg_file``
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - Input handshake. ``in_ready`` is a register.
   * - ``in_data``
     - in
     - 64
     - Four samples of one trace
   * - ``in_mark``
     - in
     - 8
     - Row number (6:0) and map start (7)
   * - ``wr_en``
     - out
     - 1
     - Bank write, to ``trace_store``
   * - ``wr_bank``
     - out
     - 4
     - ``{slot, line[5]}``
   * - ``wr_addr``
     - out
     - 8
     - ``{line[4:0], word}``
   * - ``wr_data``
     - out
     - 64
     - Beat data
   * - ``row_begin``, ``row_complete``, ``map_begin``, ``map_abandon``, ``ring_clear``
     - out
     - 1 each
     - Events to the dispatcher (see below)
   * - ``slot_free``
     - in
     - 8
     - Slot states from the dispatcher
   * - ``drain_done``
     - in
     - 1
     - From the dispatcher
   * - ``err_row``, ``err_early_start``, ``err_outside_map``, ``err_start_row``
     - out
     - 1 each
     - One-cycle error pulses to ``reg_file``
   * - ``status_discarding``, ``status_draining``
     - out
     - 1 each
     - Status bits to ``reg_file``

The error pulses and the two status bits of the intake come straight from the writer. The
specification lists them among the signals from the dispatcher to ``reg_file``, and the
names are the same.

job_dispatcher
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - ``core_clk``
   * - ``rst_n``
     - in
     - 1
     - Synchronized core reset, active low
   * - ``enable``
     - in
     - 1
     - ``CTRL.enable`` from ``reg_file``
   * - ``energy_min``
     - in
     - 16
     - ``ENERGY_MIN`` from ``reg_file``
   * - ``wr_en``, ``wr_slot``
     - in
     - 1, 3
     - The writer's ``wr_en`` and ``wr_bank[3:1]``
   * - ``row_begin``, ``row_complete``, ``map_begin``, ``map_abandon``, ``ring_clear``
     - in
     - 1 each
     - Events from the writer
   * - ``slot_free``
     - out
     - 8
     - Bit ``s`` is 1 while slot ``s`` is ``FREE``
   * - ``drain_done``
     - out
     - 1
     - Nothing is dispatched or in flight, and no map waits
   * - ``job_valid``, ``job_ready``
     - out, in
     - [3:0], [3:0]
     - Job handshake per correlator
   * - ``job_line``
     - out
     - [3:0][5:0]
     - Lateral line
   * - ``job_slot_above``, ``job_slot_centre``, ``job_slot_below``
     - out
     - [3:0][2:0] each
     - Slots of rows ``r-1``, ``r`` and ``r+1``, clamped to 0 and 127
   * - ``job_energy_min``
     - out
     - [3:0][15:0]
     - ``energy_min`` when the pixel was dispatched
   * - ``tag_valid``
     - out
     - 1
     - A pixel is in flight
   * - ``tag_corr``
     - out
     - 2
     - Correlator of the oldest pixel
   * - ``tag_line``
     - out
     - 6
     - Its line
   * - ``tag_row_first``, ``tag_map_first``, ``tag_discard``
     - out
     - 1 each
     - Line 0, row 0 and line 0, and results to be dropped
   * - ``pixel_done``
     - in
     - 1
     - From ``speed_regression``: the oldest pixel is finished
   * - ``status_row``
     - out
     - 7
     - Row being dispatched
   * - ``status_busy``
     - out
     - 1
     - A pixel is in flight, or a started row has pixels left

Interface between the writer and the dispatcher
-----------------------------------------------

Every event is a one-cycle pulse from a register of the writer. The slot of ``row_begin`` and
``row_complete`` is ``wr_slot``, the slot of the bank write in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Meaning
   * - ``row_begin``
     - The first beat of a row is written in this cycle. The slot was ``FREE``.
   * - ``row_complete``
     - The 512th beat of a row is written in this cycle. The SRAM takes it at the next edge,
       and the slot becomes ``COMPLETE`` at that same edge, so no read can reach it first.
   * - ``map_begin``
     - The first beat of row 0 of a map is written in this cycle (with ``row_begin``).
   * - ``map_abandon``
     - The map being received is abandoned.
   * - ``ring_clear``
     - The drain is done and the held map start is about to be taken. Every slot becomes
       ``FREE`` with a count of zero.
   * - ``slot_free[7:0]``
     - Decoded from the slot state registers.
   * - ``drain_done``
     - The dispatcher is idle, no map waits for it and the in-flight list is empty.

Notation
--------

The properties use SVA. Each one is sampled at the rising edge of ``core_clk`` and is off
while ``rst_n`` is low, except where it names ``rst_n``. ``a |-> b`` means b holds in the
cycle of a, and ``a |=> b`` that b holds in the next cycle. A property with ``s`` or ``c`` holds
for every slot or correlator.

Every property has a cover of the same number, which is its left side followed in the next
cycle by the state that its right side names, so that it is hit only when the transition is
taken. Terms of the right side that look back (``$past``, ``$stable``) are left to the
assertion, because Verilator miscounts them in a cover sequence. A property that has no left
side (an invariant) states its cover beside it. A few covers narrow the left side to the case
that shows the transition best, such as a passed slot held by its count (P32) or a job
register loaded again in the cycle after its job moves (P59).

Trace writer
------------

The input goes through a two-entry skid buffer at the pin. The writer looks at the oldest
beat in it (the head) and in each cycle either takes it or holds it. A beat that is taken is
written, or dropped after an error.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Name
     - Meaning
   * - ``intake_state``
     - Intake state: ``IDLE``, ``RECEIVING``, ``DISCARDING`` or ``WAITING``
   * - ``expected_row``, ``beat``
     - Row and beat (0 to 511) that the next beat of the map must have. Both are 0 outside
       ``RECEIVING``.
   * - ``head_valid``, ``head_start``, ``head_row``
     - The head is there, its ``in_mark[7]`` and its ``in_mark[6:0]``
   * - ``go``
     - ``enable && head_valid``
   * - ``take``
     - The head leaves the skid buffer
   * - ``accept``
     - The head is taken and written
   * - ``next_free``
     - ``slot_free[expected_row[2:0]]``

The intake has four states.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Meaning
   * - ``IDLE``
     - Between maps, after reset, after a complete map or after a drain. A map start with
       row 0 begins a map.
   * - ``RECEIVING``
     - A map is being received and its next beat is known.
   * - ``DISCARDING``
     - After a marker error. Beats are taken and dropped until a map start with row 0.
   * - ``WAITING``
     - A map start with row 0 is held at the head until ``drain_done``. The ring is then
       cleared and the state is ``IDLE``.

Normal operation
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 70 24

   * - No.
     - Property
     - Transition
   * - P1
     - ``intake_state == IDLE && go && head_start && head_row == 0 && slot_free[0] |=> intake_state == RECEIVING
       && expected_row == 0 && beat == 1 && map_begin && row_begin && wr_en``
     - A map starts
   * - P2
     - ``intake_state == IDLE && go && head_start && head_row == 0 && !slot_free[0] |=> intake_state == IDLE &&
       !$past(take)``
     - A map start waits for slot 0
   * - P3
     - ``intake_state == RECEIVING && go && !head_start && head_row == expected_row && beat == 0 &&
       next_free |=> intake_state == RECEIVING && beat == 1 && row_begin && wr_en``
     - A row starts
   * - P4
     - ``intake_state == RECEIVING && go && !head_start && head_row == expected_row && beat == 0 &&
       !next_free |=> intake_state == RECEIVING && beat == 0 && !$past(take)``
     - A row waits for its slot
   * - P5
     - ``intake_state == RECEIVING && go && !head_start && head_row == expected_row && beat != 0 && beat
       != 511 |=> intake_state == RECEIVING && beat == $past(beat) + 1 && $stable(expected_row) &&
       wr_en``
     - A beat is written
   * - P6
     - ``intake_state == RECEIVING && go && !head_start && head_row == expected_row && beat == 511 &&
       expected_row != 127 |=> intake_state == RECEIVING && beat == 0 && expected_row == $past(expected_row)
       + 1 && row_complete``
     - A row is complete
   * - P7
     - ``intake_state == RECEIVING && go && !head_start && head_row == expected_row && beat == 511 &&
       expected_row == 127 |=> intake_state == IDLE && expected_row == 0 && beat == 0 && row_complete``
     - A map is complete
   * - P8
     - ``intake_state != WAITING && !go |=> $stable(intake_state) && $stable(expected_row) && $stable(beat) &&
       !$past(take) && !wr_en``
     - Nothing offered, or ``enable`` is 0

Marker errors and the drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat that breaks the order sets its error pulse in the cycle after it is seen. If a map
is being received, ``map_abandon`` is raised in the same cycle. A map start with row 0 is
never dropped. It is held at the head, and the intake waits for the drain.

Note that a held map start has already passed the pins, because the block can't tell a map
start before it sees the beat, and ``in_ready`` is a register. At most one more beat follows
it into the skid buffer before ``in_ready`` falls. Both are written only after the drain.

.. list-table::
   :header-rows: 1
   :widths: 6 70 24

   * - No.
     - Property
     - Transition
   * - P9
     - ``intake_state == IDLE && go && head_start && head_row != 0 |=> intake_state == DISCARDING &&
       err_start_row && !map_abandon && $past(take)``
     - Map start with a row other than 0
   * - P10
     - ``intake_state == IDLE && go && !head_start |=> intake_state == DISCARDING && err_outside_map &&
       !map_abandon && $past(take)``
     - Beat with no map
   * - P11
     - ``intake_state == RECEIVING && go && !head_start && head_row != expected_row |=> intake_state ==
       DISCARDING && err_row && map_abandon && $past(take) && !wr_en``
     - Wrong row number
   * - P12
     - ``intake_state == RECEIVING && go && head_start && head_row == 0 |=> intake_state == WAITING &&
       err_early_start && map_abandon && !$past(take)``
     - Early map start
   * - P13
     - ``intake_state == RECEIVING && go && head_start && head_row != 0 |=> intake_state == DISCARDING &&
       err_early_start && err_start_row && map_abandon && $past(take)``
     - Early map start with a row other than 0
   * - P14
     - ``intake_state == DISCARDING && go && head_start && head_row == 0 |=> intake_state == WAITING &&
       !$past(take)``
     - Map start after an error
   * - P15
     - ``intake_state == DISCARDING && go && head_start && head_row != 0 |=> intake_state == DISCARDING &&
       err_start_row && $past(take) && !wr_en``
     - Discarded map start with a row other than 0
   * - P16
     - ``intake_state == DISCARDING && go && !head_start |=> intake_state == DISCARDING && err_outside_map &&
       $past(take) && !wr_en``
     - Discarded beat
   * - P17
     - ``intake_state == WAITING && !drain_done |=> intake_state == WAITING && !$past(take)``
     - The map start waits for the drain
   * - P18
     - ``intake_state == WAITING && drain_done |=> intake_state == IDLE && ring_clear && !$past(take)``
     - Drain done, the ring is cleared

Note that a beat after an abandoned map is a beat with no map being received, so every beat
dropped in ``DISCARDING`` also raises its own error pulse (P15, P16). The ``ERRORS`` bits are
sticky, so this only matters if software clears a bit while beats are still being dropped.

Bank write port and input port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``in_ready`` is a register loaded with ``enable && (!head_valid || take)``. It falls in the
cycle after the head is held, so at most one more beat enters the skid buffer, which has
room for it.

.. list-table::
   :header-rows: 1
   :widths: 6 70 24

   * - No.
     - Property
     - Transition
   * - P19
     - ``accept |=> wr_en && wr_bank == {$past(expected_row[2:0]), $past(beat[8])} && wr_addr ==
       $past(beat[7:0]) && wr_data == $past(head_data)``
     - A beat reaches the bank port
   * - P20
     - ``!accept |=> !wr_en && !row_begin && !row_complete && !map_begin``
     - No write
   * - P21
     - ``!rst_n |=> !in_ready`` (sampled in reset too)
     - No beat is taken in reset
   * - P22
     - ``!enable |=> !in_ready``
     - ``enable`` closes the intake
   * - P23
     - ``go && !take |=> !in_ready``
     - A held head closes the intake
   * - P24
     - ``in_ready |-> skid_ready``, cover ``in_valid && in_ready && head_valid && !take``
     - No beat offered with ready is lost
   * - P25
     - ``in_valid && !in_ready |=> in_valid && $stable(in_data) && $stable(in_mark)``
     - The sender holds a beat (assumed)

Slots
-----

Each slot has a state (``FREE``, ``WRITING`` or ``COMPLETE``), a count of the pixels that
refer to it, dispatched or waiting to be, and a ``passed`` flag. ``passed`` is set when the
dispatcher has no more use for the row in the slot: when it starts row ``j+2`` of the map for
the slot of row ``j``, and when it dispatches the last pixel of row 127 for the slots of rows
126 and 127 (slots 6 and 7). A slot is released when it is ``COMPLETE``, its count is zero and
it is passed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Name
     - Meaning
   * - ``slot_state[s]``, ``slot_count[s]``, ``slot_passed[s]``
     - State, count (8 bits) and passed flag of slot ``s``
   * - ``slot_release[s]``
     - ``slot_state[s] == COMPLETE && slot_count[s] == 0 && slot_passed[s]``
   * - ``slot_usable[s]``
     - ``slot_state[s] == COMPLETE && !slot_passed[s]``
   * - ``above(r)``, ``centre(r)``, ``below(r)``
     - Slots of rows ``max(r-1, 0)``, ``r`` and ``min(r+1, 127)``, each ``mod 8``
   * - ``refers(r, s)``
     - ``s`` is one of ``above(r)``, ``centre(r)`` or ``below(r)``
   * - ``slot_up[s]``
     - ``row_start && refers(dispatch_row, s)``: 64 pixels start to refer to the slot
   * - ``slot_down[s]``
     - ``pixel_done && refers(tag_row, s)``: the oldest pixel in flight is finished

A ``COMPLETE`` slot that is not passed holds a row that the dispatcher has not yet finished
with, of the map that it dispatches or of the map after it. The dispatcher only asks for rows
at or after its own, so ``usable`` is how it checks that a slot belongs to the map it
dispatches. Slots of an abandoned map that are never dispatched stay ``COMPLETE`` until the
drain clears the ring.

.. list-table::
   :header-rows: 1
   :widths: 6 70 24

   * - No.
     - Property
     - Transition
   * - P26
     - ``slot_state[s] == FREE && row_begin && wr_slot == s |=> slot_state[s] == WRITING``
     - The writer takes a slot
   * - P27
     - ``slot_state[s] == FREE && !(row_begin && wr_slot == s) |=> slot_state[s] == FREE``
     - A free slot stays free
   * - P28
     - ``slot_state[s] == WRITING && row_complete && wr_slot == s |=> slot_state[s] ==
       COMPLETE``
     - The row is complete
   * - P29
     - ``slot_state[s] == WRITING && map_abandon |=> slot_state[s] == FREE``
     - The row's map is abandoned
   * - P30
     - ``slot_state[s] == WRITING && !(row_complete && wr_slot == s) && !map_abandon &&
       !ring_clear |=> slot_state[s] == WRITING``
     - The row is being written
   * - P31
     - ``slot_release[s] |=> slot_state[s] == FREE && !slot_passed[s]``
     - Release
   * - P32
     - ``slot_state[s] == COMPLETE && !slot_release[s] && !ring_clear |=> slot_state[s] ==
       COMPLETE``
     - Held while referred to or not passed
   * - P33
     - ``ring_clear |=> slot_state[s] == FREE && slot_count[s] == 0 && !slot_passed[s]``
     - The ring is cleared after a drain
   * - P34
     - ``!ring_clear |=> slot_count[s] == $past(slot_count[s]) + ($past(slot_up[s]) ? 64 : 0) -
       ($past(slot_down[s]) ? 1 : 0)``, cover ``slot_up[s] && slot_down[s]``
     - Counting
   * - P35
     - ``slot_count[s] <= 192``, cover ``slot_up[s] && slot_count[s] != 0``
     - No overflow
   * - P36
     - ``slot_down[s] |-> slot_count[s] != 0``, cover ``slot_down[s] && slot_count[s] == 1``
     - No underflow
   * - P37
     - ``slot_count[s] != 0 |-> slot_state[s] == COMPLETE``, cover ``slot_count[s] != 0``
     - Only complete slots are referred to
   * - P38
     - ``row_start && dispatch_row >= 2 |=> slot_passed[(dispatch_row - 2) mod 8]``, cover
       the left side with a count of zero in that slot
     - Row ``j+2`` passes row ``j``
   * - P39
     - ``finish |=> slot_passed[6] && slot_passed[7]``
     - The end of a map passes rows 126 and 127
   * - P40
     - ``wr_en |-> slot_state[wr_slot] != COMPLETE && slot_count[wr_slot] == 0``, cover ``wr_en &&
       row_complete``
     - No slot is written while complete or referred to
   * - P41
     - ``row_begin |-> slot_state[wr_slot] == FREE``, cover ``row_begin``
     - A row begins only in a free slot

Because a slot's complete flag is cleared at its release (P31) and never by a refill (P32),
an old flag can't start a row whose data has not arrived. The first row of a map waits for
slot 0 (P2), which holds row 120 of the map before it until that row is passed and its
pixels are finished, so rows 0 to 7 of a map never overwrite rows 120 to 127 of the map
before it while they are read.

Job dispatcher
--------------

The dispatcher has three states and a flag for a map that waits behind the one it
dispatches. ``map_parity`` toggles at every map that it starts, and each pixel in the
in-flight list keeps the parity of its map.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Name
     - Meaning
   * - ``dispatch_state``
     - Dispatcher state: ``IDLE`` (no map), ``WAIT_ROW`` (row ``dispatch_row`` waits for its
       slots) or ``ISSUE`` (pixel ``dispatch_line`` of row ``dispatch_row`` is next)
   * - ``map_queued``
     - The writer has begun a map that waits behind the dispatched one
   * - ``stop``
     - ``map_abandon && !map_queued && dispatch_state != IDLE``: the dispatched map is abandoned
   * - ``row_start``
     - ``dispatch_state == WAIT_ROW && enable && !stop && slot_usable[above(dispatch_row)] &&
       slot_usable[centre(dispatch_row)] && slot_usable[below(dispatch_row)]``
   * - ``target``
     - ``dispatch_line[1:0]``, the correlator of the next pixel
   * - ``issue``
     - ``dispatch_state == ISSUE && enable && !stop && !job_valid[target]`` and the in-flight
       list has room
   * - ``finish``
     - ``issue && dispatch_row == 127 && dispatch_line == 63``

Pixels leave in raster order, so pixel ``i`` of a row goes to correlator ``i mod 4``. Every row
has 64 pixels, so this is also the dispatch order counted from reset.

.. list-table::
   :header-rows: 1
   :widths: 6 70 24

   * - No.
     - Property
     - Transition
   * - P42
     - ``dispatch_state == IDLE && map_begin |=> dispatch_state == WAIT_ROW && dispatch_row == 0 && dispatch_line == 0``
     - A map is taken up
   * - P43
     - ``row_start |=> dispatch_state == ISSUE && dispatch_line == 0 && $stable(dispatch_row)``
     - A row starts
   * - P44
     - ``dispatch_state == WAIT_ROW && !stop && !row_start |=> dispatch_state == WAIT_ROW && $stable(dispatch_row)``
     - A row waits for its slots or for ``enable``
   * - P45
     - ``issue && dispatch_line != 63 |=> dispatch_state == ISSUE && dispatch_line == $past(dispatch_line) + 1``
     - A pixel is dispatched
   * - P46
     - ``issue && dispatch_line == 63 && dispatch_row != 127 |=> dispatch_state == WAIT_ROW && dispatch_row ==
       $past(dispatch_row) + 1 && dispatch_line == 0``
     - A row is dispatched
   * - P47
     - ``finish && (map_queued && !map_abandon || map_begin) |=> dispatch_state == WAIT_ROW && dispatch_row
       == 0 && !map_queued``
     - A map is dispatched and the next one is taken up
   * - P48
     - ``finish && !(map_queued && !map_abandon) && !map_begin |=> dispatch_state == IDLE &&
       !map_queued``
     - A map is dispatched and none waits
   * - P49
     - ``dispatch_state == ISSUE && !stop && !issue |=> dispatch_state == ISSUE && $stable(dispatch_line)``
     - A pixel waits for its correlator, the list or ``enable``
   * - P50
     - ``stop |=> dispatch_state == IDLE``
     - The dispatched map is abandoned
   * - P51
     - ``map_queued && map_abandon && !finish |=> !map_queued && dispatch_state != IDLE``
     - The waiting map is abandoned and the dispatched one goes on
   * - P52
     - ``dispatch_state != IDLE && map_begin && !finish |=> map_queued``
     - A map waits behind the dispatched one
   * - P53
     - ``map_begin |-> !map_queued``, cover ``map_begin && dispatch_state != IDLE``
     - At most one map waits
   * - P54
     - ``dispatch_state == IDLE |-> !map_queued``, cover ``dispatch_state == IDLE``
     - An idle dispatcher has no waiting map
   * - P55
     - ``issue |-> slot_usable[above(dispatch_row)] && slot_usable[centre(dispatch_row)] &&
       slot_usable[below(dispatch_row)]``
     - Every pixel's rows are in the ring

A marker error in a map that waits behind the dispatched one clears ``map_queued`` only
(P51). The dispatched map is complete, goes on to its end and all its pixels are sent.

Jobs
~~~~

Each correlator has its own job output register, placed in the port column on its
partition's side. It takes ``job_ready`` straight from the pin and is loaded only when empty,
so ``job_ready`` reaches no logic but the register's own valid bit. A job that moves frees
its register for the next pixel of that correlator one cycle later than a register that
reloads as it empties would. The correlator takes that pixel up only once it has finished
the pixels before it, hundreds of cycles later, so the refill costs no throughput.

.. list-table::
   :header-rows: 1
   :widths: 6 70 24

   * - No.
     - Property
     - Transition
   * - P56
     - ``issue && target == c |=> job_valid[c] && job_line[c] == $past(dispatch_line) &&
       job_slot_above[c] == $past(above(dispatch_row)) && job_slot_centre[c] ==
       $past(centre(dispatch_row)) && job_slot_below[c] == $past(below(dispatch_row)) &&
       job_energy_min[c] == $past(energy_min)``
     - Pixel ``i`` goes to correlator ``i mod 4``
   * - P57
     - ``job_valid[c] && !job_ready[c] |=> job_valid[c] && $stable(job_line[c]) &&
       $stable(job_slot_above[c]) && $stable(job_slot_centre[c]) &&
       $stable(job_slot_below[c]) && $stable(job_energy_min[c])``
     - A job is held until it moves
   * - P58
     - ``job_valid[c] && job_ready[c] |=> !job_valid[c]``
     - A job moves
   * - P59
     - ``issue && target == c |-> !job_valid[c]``, cover ``job_valid[c] && job_ready[c] ##1
       issue && target == c``
     - A waiting job is never overwritten
   * - P60
     - ``!rst_n |=> !job_valid[c]`` (sampled in reset too)
     - No job is offered in reset

In-flight list
~~~~~~~~~~~~~~

The list is a shift register of 16 pixels, oldest first. Four correlators can hold a job in
the output register, two in the partition's skid buffer and one in work, which is 12, and
the rest covers results that wait in the regression. Each entry keeps the line, the row,
the map parity and a discard flag. The oldest entry drives the ``tag_*`` outputs from
registers, with ``tag_corr = tag_line[1:0]`` and ``tag_row_first`` and ``tag_map_first``
decoded as the entry is loaded. ``entry_valid[k]``, ``entry_map[k]`` and ``entry_discard[k]``
are the fields of entry ``k``, and ``tag_row`` is the row of the oldest.

.. list-table::
   :header-rows: 1
   :widths: 6 70 24

   * - No.
     - Property
     - Transition
   * - P61
     - ``issue && !tag_valid |=> tag_valid && tag_line == $past(dispatch_line) && tag_row ==
       $past(dispatch_row) && !tag_discard``
     - A pixel enters an empty list
   * - P62
     - ``pixel_done |-> tag_valid``, cover ``pixel_done``
     - Only a pixel in flight can finish
   * - P63
     - ``pixel_done && entry_valid[1] |=> tag_valid && (tag_map_first || tag_row ==
       $past(tag_row) && tag_line == $past(tag_line) + 1 || tag_row == $past(tag_row) + 1
       && tag_line == 0 && $past(tag_line) == 63)``
     - The next oldest pixel follows in dispatch order
   * - P64
     - ``pixel_done && !entry_valid[1] && !issue |=> !tag_valid``
     - The list empties
   * - P65
     - ``stop |=> !(entry_valid[k] && entry_map[k] == map_parity) || entry_discard[k]``
     - Pixels of the abandoned map are marked
   * - P66
     - ``entry_valid[k] && entry_discard[k] |-> entry_map[k] == map_parity``, cover
       ``entry_valid[k] && !entry_discard[k] && entry_map[k] != map_parity``
     - Pixels of an earlier map are never marked
   * - P67
     - ``ring_clear |-> dispatch_state == IDLE && !map_queued && !tag_valid``, cover ``ring_clear``
     - The ring is cleared only with nothing in flight

P63 with P56 makes ``tag_corr`` follow the order of dispatch: consecutive pixels of a map go
to consecutive correlators, and a map's first pixel goes to correlator 0.

Handshakes at the other units
-----------------------------

The handshake rule of the interface document gives the same properties for every valid/ready
interface. The sender holds valid and data until the beat moves, and the receiver takes no
beat in reset and loses none. The trace writer holds them for ``in_*`` (P21 to P25) and the
dispatcher for ``job_*`` (P56 to P60). The others are held by the units below.

.. list-table::
   :header-rows: 1
   :widths: 6 60 16 18

   * - No.
     - Property
     - Transition
     - Module
   * - H1
     - ``out_valid && !out_ready |=> out_valid && $stable(out_data)``
     - A pixel is held
     - ``speed_regression``
   * - H2
     - ``!rst_n |=> !out_valid``
     - No pixel in reset
     - ``speed_regression``
   * - H3
     - ``rd_req_valid && !rd_req_ready |=> rd_req_valid && $stable(rd_req_bank) &&
       $stable(rd_req_addr)``
     - A request is held
     - ``swe_correlator``
   * - H4
     - ``!rst_n |=> !rd_req_ready``, and a request taken with ``rd_req_ready`` high always
       enters the skid buffer
     - No request lost
     - ``window_crossbar``
   * - H5
     - ``res_valid && !res_ready |=> res_valid && $stable(res_data)``
     - A result beat is held
     - ``swe_correlator``
   * - H6
     - ``!rst_n |=> !res_ready``, and a beat taken with ``res_ready`` high always enters the
       skid buffer
     - No result lost
     - ``speed_regression``
   * - H7
     - ``!rst_n |=> !job_ready``, and a job taken with ``job_ready`` high always enters the
       skid buffer
     - No job lost
     - ``swe_correlator``
   * - H8
     - ``reg_req && !reg_ack |=> reg_ack || reg_req && $stable(reg_write) &&
       $stable(reg_addr) && $stable(reg_wdata)`` (assumed of the controller)
     - Phase 1 is held
     - ``ctrl_port``
   * - H9
     - ``$rose(reg_ack) |-> $past(reg_req)``
     - Phase 2 follows phase 1
     - ``ctrl_port``
   * - H10
     - ``reg_req && reg_ack |=> reg_ack``
     - The acknowledge holds until phase 3
     - ``ctrl_port``
   * - H11
     - ``reg_ack && $past(reg_ack) |-> $stable(reg_rdata)``
     - Read data holds
     - ``ctrl_port``
   * - H12
     - ``$fell(reg_ack) |-> !reg_req``
     - Phase 4 follows phase 3
     - ``ctrl_port``
   * - H13
     - ``!reg_req && reg_ack |-> s_eventually !reg_ack``
     - Phase 4 happens
     - ``ctrl_port``
   * - H14
     - ``$rose(reg_req) |-> !reg_ack`` (assumed of the controller)
     - A new access starts after phase 4
     - ``ctrl_port``
   * - H15
     - ``!ctrl_rst_n |=> !reg_ack``
     - No acknowledge in reset
     - ``ctrl_port``

H8 and H9 take ``reg_req`` at the edge where ``reg_ack`` rose, because the controller may drop
the request within that cycle. H13 is a liveness property. A simulator that can't run
``s_eventually`` checks it as a bound of four ``ctrl_clk`` cycles, the length of a whole
access, from the fall of ``reg_req`` to the fall of ``reg_ack``.

Where the properties are implemented
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Properties
     - Module
     - Labels
   * - P1 to P25
     - ``trace_writer``
     - ``pN_*`` and ``cN_*``
   * - P26 to P67
     - ``job_dispatcher``
     - ``pN_*`` and ``cN_*``, inside ``g_slot`` for slot properties, ``g_corr`` for
       correlator properties and ``g_entry`` for list entries
   * - H1 to H15
     - ``tb/swe_mapper_properties.sv``, bound to the ports of ``swe_mapper`` and of each
       ``swe_correlator``; H1, H3, H5 and H11 are also asserted in the module of the table above
     - ``hN_*``

The properties run in simulation. Synthesis reads the RTL with assertions ignored, because
its SystemVerilog front end takes no temporal SVA.
