swe_mapper routing, first round: from placement to a routed, repaired top
=========================================================================

Runs 23 to 27 took the top from the placement of run 22 through the clock tree, global and
detailed routing, fill and GDS, and then through the sign-off command's timing and layout
checks (``signoff run signoff/swe_mapper.toml --only slack,clocks,electrical,antenna,...``).
Every run used eight threads; from the floorplan to the GDS a run takes about ten minutes.

Global route
------------

Run 22 overflowed by 11,735 tracks, and the router said of every overflowing edge that it
still had free tracks::

    [INFO GRT-9010] 6428 gcell edges exceed the adjusted capacity by 11735 tracks; all have free tracks.

The overflow lay in the two column gaps and at the mouths of channel B. The gaps hold no cells,
yet the flat cuts took 65 % of their Metal2 and 50 % of their Metal3 for pin access. Probes on
the placed database of run 22, global route only:

.. list-table::
   :header-rows: 1

   * - Cuts (Metal2, Metal3, above)
     - Overflow (tracks)
   * - flat 0.65, 0.5, 0.15 (run 22)
     - 11,735
   * - flat 0.3, 0.3, 0.1
     - 2,798
   * - none in the gaps, 0.45, 0.2, 0.1 elsewhere
     - 1,663
   * - none in the gaps, 0.3, 0.2, 0.05 elsewhere
     - 1,557

Run 23 put the cuts by region into the placement too, and the placer then packed the cells
differently: setup fell to -0.782 ns on the reset's buffer chain and the divider. From run 24
the placement keeps the flat cuts and only global routing cuts by region, which gave back the
placement of run 22 exactly (-0.235 ns).

Detailed route
--------------

Run 24 routed in 14 s with 21 violations left, all Metal3 spacing at the pins of the mirrored
partitions. The partition's abstract wrote its own wire into each pin as an obstruction that
ran on into the pin's shape, and the router saw an unnamed shape 0.08 um from its wire on the
pin. The abstract now cuts those obstructions back to the pins' inner edge (160 of them), and
run 25 routed with no violation.

Sign-off
--------

Run 25 failed the antenna check on ``scan_in[0]`` and ``scan_in[1]``, which ran unbuffered
from the west edge across P0 into its pins (ratio 776 against 200), and 53 ports met logic with
no buffer. Every port now gets a buffer (run 26), and the antenna check passes.

Electrical failed in runs 25 and 26 on the scan enable's port net::

    fail slew/func/slow_1p08V_125C: 6 pins over; worst scan_en_l2_buf7492/A 3.311 ns (at most 2.507)

The scan-enable tree held that net with its own, although it runs to the tree's level-2
buffers all along the strip. From run 27 the port net is free for repair.

Setup at sign-off was -0.377 ns in run 25 and -0.647 ns in run 26, on a hold buffer chain into
an SRAM address and on the read select, where the flow's own timing read +0.57 ns. Run 27
passed without repair: setup +0.228 ns, hold +0.040 ns. On the same database the repair
stage's own extraction reads +0.620 ns and +0.071 ns, so the stage repairs with a setup margin
of 0.4 ns and a hold margin of 0.05 ns. The tool's sign-off aim read -5.3 ns there and is not
used.

Skew between levels
-------------------

``make check-skew`` failed on run 25 at the outer partitions::

    FAIL port_skew slow: u_corr0, 0.353 ns between 673 top registers on its data ports (2.241 to 2.418) and its port registers (2.065 to 2.140), target 0.30

Their clock pins face plain channels, so their leaf drivers stand in the port columns, 0.75 mm
away, and the tree builder left their registers about 0.2 ns early. The repair stage adds two
buffers beside each of those drivers:

.. list-table:: Run 27, slow corner
   :header-rows: 1

   * - Partition
     - Registers before (ns)
     - Registers after (ns)
     - Port skew after (ns)
   * - u_corr0
     - 2.084
     - 2.295
     - 0.163
   * - u_corr1
     - 2.241
     - 2.241
     - 0.217
   * - u_corr2
     - 2.251
     - 2.250
     - 0.207
   * - u_corr3
     - 2.084
     - 2.287
     - 0.186

Result
------

On run 27 after the repair stage, the sign-off passes placement, grid, antenna, macros,
parasitics, electrical, slack (setup +0.228 ns, hold +0.040 ns), corners, routing, clocks,
structure, crossings, rtl, constrained and sdc. ``make check-skew`` passes at all three corners
and ``make check-tm2`` on the top's GDS. The whole sign-off of the top is recorded in
swe_mapper-signoff-1.

Not run in this round: the stricter antenna deck on the merged GDS, and a second placement
seed.
