Ring protocol models
====================

The trace store is a ring of eight slots that the trace writer fills and the pixels of the
job dispatcher read. Its ownership and ordering rules are in the specification (sections
"Trace store and ring", "Slots" and "Abandoned maps") and the interface document (section
"Marker errors"). Two Murphi models check these rules with the Rumur model checker:

* ``model/ring/ring_messages.m`` models the messages between the writer, the dispatcher,
  the correlators and the regression. Each message is one atomic step, and a message that
  its receiver does not expect in its current state is an error.
* ``model/ring/ring_pipeline.m`` models the same units cycle by cycle, with the registers
  between the point where the writer and the dispatcher read the slot table and the point
  where they write it.

Both explore every reachable state at the sizes below and finish in under five minutes.

Running the models
------------------

You need ``rumur`` (Debian package ``rumur``) and ``gcc``. From the top of the checkout, run
``make model``, which calls ``make -C model/ring model``. The runner generates each
verifier, compiles it with ``-O2 -mcx16``, runs it with two threads and a limit of 300 s,
and writes the model copy, the C code and the log of each run to ``build/ring/``. It prints
one line per run and exits non-zero on any violation, on a case that was never reached, on a
time-out or on a broken rule that was not caught.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``specified``
     - Both models with the rules as specified. Each must find no error.
   * - ``broken``
     - One deliberately broken rule at a time. Each run must report its violation.
   * - ``findings``
     - The cases in "Findings" below, each with its expected verdict.
   * - ``model``
     - ``specified`` and ``broken``

A variant is a constant at the head of the model, which the runner sets in its copy. To
rerun one by hand, for example::

    bash model/ring/run_model.sh pipeline_refill ring_pipeline - BROKEN=1

The third argument is ``-`` when the run must pass, or the text of the expected violation.
The log then holds the counterexample trace, with the changed variables after each step.

Sizes
-----

The models keep the structure of the design at the smallest size at which requests still
collide.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Models
   * - Ring slots
     - 8
     - 4
   * - Rows per map
     - 128
     - 8, so a slot is reused within a map and across maps
   * - Lines (pixels) per row
     - 64
     - 2
   * - Beats per row
     - 512
     - 2 (the first and the last beat)
   * - Correlators
     - 4
     - 2, one job each
   * - In-flight list
     - 16
     - 2
   * - Maps
     - unbounded
     - unbounded, numbered modulo 4 in the checks

Four slots is the smallest ring that works under the release rule (see "Findings"). The
start rule needs at most ``(slots - 3) x lines`` pixels in flight, and the in-flight list
keeps to that in the models (2 against 2) as in the design (16 against 320).

The input may offer, at any point, the next beat of the map, a beat that breaks the order
(every marker error of the interface document has the same effect on the ring), or a map
start. It may also stop sending errors for good, and it may pause for good. The scan
converter's ``out_ready`` and the time a correlator takes are free.

What the models check
---------------------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - A row begins only in a slot with a count of zero that no correlator refers to. No
       slot is written while a pixel refers to it. Every pixel in a correlator refers to
       slots that hold its three rows (in the pipeline model, the SRAM contents after the
       write edge).
   * - Data
     - Each slot's contents carry the number of the map they came from, so a pixel that
       reads a row of another map fails.
   * - Order
     - Each pixel that the regression takes for output must be the next one in raster
       order, with abandoned maps skipped. A pixel of a good map that is discarded, or a
       pixel of an abandoned map that is sent, fails. When the ring is cleared, every pixel
       of every earlier complete map must have been sent.
   * - Input pause
     - Once the input has paused for good, a state with nothing left to do must owe no
       pixel. A pixel is owed when its map is not abandoned and the row below it (row 127
       for row 127) is complete. A liveness property also asks that from every state the
       owed pixels can still be sent.
   * - Deadlock
     - A state with no move is an error in the message model. In the pipeline model, which
       always has a next cycle, a state whose every move leads back to itself is an error.
   * - Messages
     - Row begin, row complete, map start, abandon and drain are checked against the
       dispatcher's view (a map is being received or not, the slot is free or being
       written). A clear must find the writer draining. A pixel done must find a pixel in
       flight and a count on each of its slots. A result must come from the correlator at
       the head of the in-flight list.

Each model also lists cases that the run must reach, or it fails. Among them are a marker
error in the next map while a complete map is still being dispatched, pixels of an abandoned
map discarded in flight, a map start that waits for earlier pixels, an input pause mid-map
after the ring has drained, and a writer that waits for a slot. The pipeline model adds a
row start and a pixel done on one slot in one cycle, and a release followed by a row begin
in the next cycle.

Decisions in the models
-----------------------

The specification leaves these points open. The models settle them as follows, and the RTL
must do the same or show that its choice also passes.

#. Each slot has a ``passed`` flag. It is set for the slot of row ``j`` when the dispatcher
   starts row ``j+2``, and for the last two rows of a map when the dispatcher hands out the
   map's last pixel ("finished the map"). A slot is released when it is complete, passed
   and has a count of zero. The slot does not need to store its row number.
#. Each slot has one tag bit, the parity of its map. At most two maps are in the ring at a
   time (the one being dispatched and the one being written), so one bit tells them apart.
#. A slot that is being written when its map is abandoned becomes free at once. The writer
   writes nothing more until the ring is cleared.
#. An abandon names the map being written. The dispatcher stops at once when that map is
   the one it dispatches. When it still dispatches an earlier, complete map, it finishes that
   map and then stops.
#. The dispatcher keeps an entry in the in-flight list until the pixel done of that pixel
   has been counted, so the list bounds every pixel that still holds a count.
#. The drain ends when no complete map waits for the dispatcher, the in-flight list is
   empty, no pixel done is pending and the output register is empty. "Sent" is read as
   taken by the scan converter. The ring itself needs only the results taken.
#. The writer holds a drain request level until a one-cycle clear pulse. The dispatcher
   must not clear in the cycle after a clear, or the writer sees a second clear.
#. In the pipeline model the writer's messages and its bank write are registered together,
   so a slot turns writing or complete at the edge at which the SRAM takes the beat. The row
   start has two stages (the first reads the flags, the second adds the counts and sets
   ``passed``). A release follows one cycle after its condition, and a pixel done reaches the
   counts one cycle after the regression takes the result.
#. A row start and a pixel done on the same slot in one cycle are merged
   (``count + 64 - 1``).
#. The abandon also acts on what the dispatcher does in the cycle in which it arrives. A job
   loaded in that cycle is marked for discard, and when the earlier map finishes in that
   cycle the dispatcher stops instead of moving on to the abandoned map.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages``
     - 275,840
     - 1,054,256
     - 3 s
     - no error, every case reached
   * - ``pipeline``
     - 6,003,614
     - 21,156,708
     - 174 s
     - no error, every case reached

The times are with two threads. ``make model``, broken rules included, took 4 minutes.

Broken rules
------------

Each model fails on a broken rule. The runs use one thread, so the trace is the same each
time.

.. list-table::
   :header-rows: 1

   * - Run
     - Switch
     - Broken rule
     - Violation reported
   * - ``messages_refill``
     - ``BROKEN=1``
     - The complete flag is cleared when the writer refills the slot, not at release.
     - writer starts a slot that a pixel refers to
   * - ``messages_stop_dispatch``
     - ``BROKEN=2``
     - An abandon stops the map being dispatched, whichever map it is.
     - pixel of a good map discarded
   * - ``pipeline_refill``
     - ``BROKEN=1``
     - As ``messages_refill``
     - a slot being written has no pixels
   * - ``pipeline_count_merge``
     - ``BROKEN=3``
     - A row start and a pixel done on one slot in one cycle keep only the pixel done.
     - pixel done on a slot with no count
   * - ``pipeline_abandon_bypass``
     - ``BROKEN=4``
     - The abandon acts only on the dispatcher's state of the cycle before.
     - pixel of an abandoned map sent

The traces run as follows.

* ``messages_refill``: rows 0 to 3 of a map are written. Slot 0 (row 0) is released when
  the last pixel of row 1 is done, but keeps its complete flag. The dispatcher starts row 3,
  takes slot 0 for row 4 and adds two pixels to its count. The writer then begins row 4 in
  slot 0 while those pixels refer to it. This is the stale-flag case of the design review.
* ``messages_stop_dispatch``: map A is complete and still being dispatched, and map B has
  started. An early map start in map B stops map A, and A's pixels in flight are dropped.
  This is the previous-map case of the design review.
* ``pipeline_refill``: the same case cycle by cycle. The slot turns writing while a
  correlator holds a pixel that refers to it.
* ``pipeline_count_merge``: the second stage of row 1's start adds 2 to slots 0, 1 and 2 in
  the cycle in which the first pixel of row 0 is done. The addition is lost, and the counts
  of slots 0 and 1 reach zero with pixels of row 1 still in flight. The next pixel done
  finds a count of zero.
* ``pipeline_abandon_bypass``: rows 0 and 1 of a map are complete and the first stage
  starts row 0. A beat with a wrong marker follows. The abandon reaches the dispatcher in the
  cycle in which it loads the first job of row 0, so that job's entry is pushed without the
  discard mark, and the pixel is sent.

Findings
--------

These cases are run by ``make -C model/ring findings``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``messages_long_flight``
     - In-flight list of 3
     - no pixel in a correlator refers to a slot that is not its row
   * - ``pipeline_long_flight``
     - In-flight list of 3
     - write to a slot that a pixel refers to
   * - ``messages_long_flight_passed``, ``pipeline_long_flight_passed``
     - In-flight list of 3, row start also requires the slots not passed
     - no error (319,872 and 6,149,278 states)
   * - ``messages_three_slots``
     - Ring of 3 slots, maps of 6 rows
     - no pixel in a correlator refers to a slot that is not its row
   * - ``messages_release_one_row``, ``pipeline_release_one_row``
     - Release once row ``j+1`` has started, not ``j+2``
     - no error (280,576 and 6,100,062 states)

The start rule depends on the length of the in-flight list. The specification says that
the dispatcher starts row ``r`` when the slots of its three rows are complete and belong to
its map, and that such a slot always holds the expected row. That holds only while the
pixels in flight, those whose pixel done is still pending included, number at most
``(slots - 3) x 64``, which is 320 in the design. With four slots, two-pixel rows and three
pixels in flight, the last pixel of row ``r-2`` is still in flight when the dispatcher
starts row ``r``. The slot of row ``r+1`` then still holds row ``r-3`` of the same map,
complete and counted, and row ``r`` starts on the old data. The design's list of 16 is far
inside the bound. If the start rule also requires the three slots not to be passed, both
models pass with the longer list. The bound then no longer matters, because a slot that is
passed never holds a row that the dispatcher still has to start.

A pixel of an abandoned map can still be sent after the beat that breaks the order. In the
pipeline model the bad beat is taken in cycle ``t``, the abandon reaches the dispatcher in
cycle ``t+1`` and the entries are marked at the end of that cycle. A result that the
regression takes in cycle ``t`` or ``t+1`` is sent, and so is a pixel already waiting in the
output register, which the handshake rule must hold. A job already offered to a correlator
is likewise handed over, because valid can't be withdrawn, and its result is discarded. The
models count a map as abandoned from the cycle in which its entries are marked.

A ring of three slots fails with or without the passed check, because the slot of row
``r+1`` is the slot of row ``r-2``, which is passed only as row ``r`` starts. Four slots is
therefore the smallest ring under these rules.

Releasing a slot once row ``j+1`` has started also passes, because the count already covers
every pixel of rows ``j-1`` to ``j+1`` when row ``j+1`` starts, provided the addition and the
pass land at the same edge. The specification's ``j+2`` keeps one slot fewer for writing
ahead and is kept.

What the models leave out
-------------------------

* ``CTRL.enable``, both resets and the control port.
* The beats inside a row other than the first and the last, the checks of the row number
  itself, and the individual error bits. Every marker error abandons the same way.
* Bank arbitration, the crossbar and the six-cycle read latency. A pixel in a correlator
  must find its rows for the whole time it holds its job, which covers every read it can
  make.
* The eight result beats of a pixel (one result stands for them) and the arithmetic.
* The skid buffers. The input buffer has one entry, each correlator takes one job, and the
  dispatcher has one job register per correlator.
* Fairness. Progress is checked as "can still happen" from every state, not as "must
  happen" under fair scheduling.
* The design's sizes. The checks rely on the structure above, and the bound on the
  in-flight list is derived, not explored, at 8 slots and 64 lines.
