Correlator partition
====================

``swe_correlator`` correlates one pixel at a time. For each pixel it reads the pixel's own
trace and the traces at the eight lateral offsets in the three depth rows, accumulates the
cross products of 16 lags in ``LAG_LANES`` multiply-accumulate lanes, and sends eight result
beats. A back end finds the peak lag, normalizes it and its two neighbours, and interpolates
the peak. It runs while the lanes accumulate the next offset. The ports and the arithmetic are
those of the interface document (section The partition swe_correlator) and the specification
(sections Correlator arithmetic and Cycle budget).

You set the number of lanes with the parameter ``LAG_LANES``, which is 4 or 8 and defaults to
``swe_pkg::LAG_LANES``. With ``L`` lanes a pass covers ``L`` lags in 16 cycles, and
``P = 16 / L`` passes cover all 16 lags of one (offset, row).

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``swe_correlator``
     - Reset synchronizer, job skid buffer, result register, port assertions
   * - ``corr_read_sequencer``
     - Request order, free-word counts of the trace buffers, request register
   * - ``corr_sample_store``
     - Read-data input register, rounding, response order, x buffer, neighbour load and
       compute buffers
   * - ``corr_accumulate_control``
     - Pixel and row schedule, lane and squarer controls, snapshot strobe
   * - ``corr_mac_array``, ``corr_mac_lane``
     - Broadcast x operand, ``L`` lanes with operand, product and accumulator registers
   * - ``corr_energy``
     - Shared squarer, ``Ex``, running sum (ends as ``Et``), 16 ``Ey`` accumulators
   * - ``corr_peak_search``
     - Offset snapshot, even shifts, peak search, hand-off to the normalizer
   * - ``corr_normalize``, ``corr_isqrt``, ``corr_divider``
     - Square roots, ``R``, ``rho``, interpolation and the result beat

Data path
---------

The job waits at the head of the skid buffer while its pixel is processed and is popped when
the last snapshot of the pixel is taken. With a second job queued behind it, ``job_ready``
falls. Read data is captured in the input register at the pin (edge 5 of the read pipeline),
rounded to 12 bits and written into a sample buffer at edge 6.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Size
     - Use
   * - x buffer
     - 3 rows x 16 samples
     - Samples 8 to 23 of the pixel's line in rows above, centre and below. Each row turns by
       one sample a cycle while it is in use, so its first place always holds the next
       sample.
   * - Neighbour load buffer
     - 32 samples
     - Filled by the 8 words of the next (offset, row)
   * - Neighbour compute buffer
     - 32 samples
     - Loaded from the load buffer at the start of a row, then turns by one sample a cycle
       for the whole row

Because the compute buffer turns once a cycle, lane ``i`` finds ``y[L*p + i + t]`` at the
fixed place ``(i - (16 - L) * p) mod 32`` in cycle ``t`` of pass ``p``. Each lane therefore
needs a ``P``-way select and no wide multiplexer. The squarer reads place 0, which holds
``y[c]`` in cycle ``c`` of the row.

Each lane has three register stages. The operand registers take the x sample and the lane's y
sample, the product register takes the 24-bit product, and the accumulator adds it to a
29-bit sum. A lane keeps one sum per pass in a small ring whose head accumulates, and the ring
turns after the 16th product of a pass. The first product of a lag in row 0 of an offset
replaces the old sum.

The squarer has the same three stages. It squares the 48 x samples at the start of each pixel
into ``Ex``. In each row it squares ``y[0..31]`` into a running sum ``S`` that is cleared only
at the start of an offset, so ``S`` ends the offset as ``Et``. Because
``Ey(k) = S(23+k) - S(7+k)`` within a row, the 16 ``Ey`` accumulators form a ring that turns
once per sample. In the first 16 samples of a row the head takes off ``S``, in the last 16 it
adds ``S``, and each cycle updates exactly one lag. ``Ey`` is kept modulo 2^28, which is exact
because every ``Ey(k)`` is below 2^28.

The snapshot is taken three cycles after the last operand cycle of an offset. It copies the
16 sums, the 16 ``Ey`` values, ``Et``, ``Ex``, the offset index, the line and
``ENERGY_MIN``. The next offset's first products reach the accumulators in the same cycle, so
no bubble is needed.

Back end
--------

The peak search reads the snapshot through a 16-way select. It first works out the even
shifts ``sx``, ``se`` and ``(sx + se) / 2`` and the check ``Ex < T``. It then runs a five-stage
pipeline per lag:

#. Shift ``C`` and ``Ey``, take ``|Cm|``, its sign and ``Em``.
#. Square ``|Cm|`` to get ``|P|``.
#. Multiply against the best lag so far, each 23 x 12 product split into two 23 x 6 halves.
#. Join the halves.
#. Compare with signs, and replace the best lag on a strict win.

A lag enters every third cycle, so the best lag is updated before the next lag's products are
formed. After the 16th lag the search waits for the normalizer to be idle, reads ``Cr`` and
``Eyr`` of lags ``k0-1``, ``k0`` and ``k0+1`` into the hand-off registers, works out the rules
of the result beat and frees the snapshot.

The normalizer runs the shared square root (one result bit a cycle) and the shared divider
(one quotient bit a cycle, after a first cycle that detects saturation). On the first offset
of a pixel it computes ``Sx`` and keeps it for the pixel. For a beat of rule 4 it computes
``Sy`` for the three lags, ``R = Sx * Sy`` in its own stage and ``rho`` with 15 quotient bits.
The square root of the next lag runs while the divider works. It then forms ``num`` and
``den`` and divides with 7 quotient bits. The beat is assembled from held registers and
waits until the result register is free.

Schedule and cycle budget
-------------------------

A row takes ``R = 16 * P`` cycles (32 at 8 lanes, 64 at 4 lanes). The squarer needs 32 of
them, so it is busy the whole row at 8 lanes. A pixel takes the energy of x, 24 rows and the
gap until the next pixel's x words arrive:

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
     - 8 lanes
     - 4 lanes
   * - ``Ex`` from 48 squares
     - 48
     - 48
     - 48
   * - 24 rows
     - ``24 * R``
     - 768
     - 1,536
   * - Snapshot strobe, job pop, request register, 6-cycle read, first 4 x words, start
     - 16
     - 16
     - 16
   * - Pixel, back to back
     -
     - 832
     - 1,600

Loading overlaps compute. The 8 words of a row are requested as soon as the load buffer is
copied, and they arrive 14 cycles later without contention. The next row starts at the row's
last cycle only if all 8 words have arrived, so a row's words may wait up to 17 cycles at 8
lanes (49 at 4 lanes) in arbitration without stalling the lanes. The back end runs
under the budget of one offset (96 cycles at 8 lanes). The peak search takes up to 59 cycles
from the snapshot to the hand-off, and the normalizer up to 94 cycles on the first offset of a
pixel and about 83 on the others. The last row of an offset starts only once the previous
snapshot has been read, which rarely costs a cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Measured, 8 lanes
     - Measured, 4 lanes
   * - Cycles per pixel, no contention, results taken at once
     - 1,200 at 8 lanes
     - 832 to 833
     - 1,600
   * - Words read per pixel
     -
     - 204
     - 204

A pixel reads 12 x words (words 2 to 5 of its line in three rows) and 192 neighbour words.

Flow control
------------

The read sequencer counts the free words of the x buffer (12) and of the load buffer (8). It
issues a request only into a free word, so ``rd_data`` always has room even though it has no
ready. The load buffer's count returns to 8 when the buffer is copied. The x buffer's count
returns to 12 with the last snapshot of the pixel. Words return in request order, and the
sample store follows the same order (12 x words, then 24 rows of 8 words).

You can hold ``res_ready`` low or delay read words for as long as you like. A late word
holds the next row start. A result that is not taken holds the normalizer, then the peak
search, the snapshot, the start of the next offset's last row and finally the requests. No word or result is dropped or reordered.

The request and result registers take ``rd_req_ready`` and ``res_ready`` straight from the
pin and hold valid and data until the beat moves. Assertions in ``swe_correlator`` check both
rules, and assertions in ``corr_sample_store`` check that no word arrives without a free
place.

Widths
------

``C`` is 29 bits signed, ``Ex`` and ``Ey`` 28 bits. ``Et`` is held in 29 bits because 96
samples of -2048 sum to 3 * 2^27, so ``se`` can reach 10. By Cauchy-Schwarz, ``|C(k)|`` is
below ``2^(20 + (sx + se) / 2)``, so ``Cr`` lies in -2^20 to 2^20 - 1, ``Cm`` in -1024 to 1023
and ``|P|`` is at most 2^20. The 22-bit ``Cr`` and 23-bit ``P`` of the specification
therefore never overflow.

Clock gating and reset
----------------------

Twenty-five ``clock_gate`` instances, with ``scan_en`` as test enable, gate the sample
buffers (one per x word, one per load word, one for the compute buffer), the lane
accumulators (ring heads and ring tails apart), the ``Ey`` accumulators and the snapshot.
Data registers have no reset. Control registers take the synchronized reset, which
``test_mode`` bypasses. ``scan_out`` is tied to 0 until the chains are stitched.

Size and timing
---------------

A first synthesis at the slow corner against 7.5 ns gives the counts below. The plan's
estimate was 17,000 cells with about 2,850 flip-flops. The buffers and accumulators alone hold
2,256 flip-flops, and the snapshot that lets the back end overlap the next offset holds 975.

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops, 8 lanes
     - Flip-flops, 4 lanes
   * - x buffer
     - 576
     - 576
   * - Neighbour load and compute buffers
     - 768
     - 768
   * - Lane operands and products
     - 306
     - 162
   * - Lag accumulators
     - 464
     - 464
   * - ``Ey`` accumulators, squarer, ``Ex``, running sum
     - 557
     - 557
   * - Snapshot
     - 975
     - 975
   * - Peak search and hand-off
     - 468
     - 468
   * - Normalization
     - 236
     - 236
   * - Ports, job buffer, sequencer, schedule, input register
     - 223
     - 224
   * - Total
     - 4,573
     - 4,430
   * - Cells
     - 21,927
     - 18,630

Every multiplier has a stage of its own, because a 12 x 12 product takes about 4.7 ns at the
slow corner. Synthesized against a 5.5 ns clock, the longest paths between registers end
within 0.02 ns of it: the lane product, the 23 x 6 partial products, the 29-bit accumulator
and ``R``.
