make signoff from a clean checkout
==================================

``make signoff NUM_CORES=4`` ran on a fresh clone of commit e1f60d5, with ``build/`` linked to
an empty folder. It rebuilt the partition from synthesis to GDS and its views, signed it off,
rebuilt the top from synthesis through its repair stage to GDS, signed it off, and ran every
check of the project's own with its fault run. It took 52 minutes; 13 steps passed, none
failed::

    == partition-layout: PASS in 71 s
    == partition-signoff: PASS in 937 s
    == top-layout: PASS in 609 s
    == top-signoff: PASS in 1162 s
    == floorplan, scan-flush, four-state, read-latency, topmetal2, wells, clock-slew,
       level-skew, flat-timing: PASS

The partition's sign-off passed whole::

    SIGNOFF PASS swe_correlator: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults

The top's passed every check but DRC, open only on the row of ``signoff/pending`` that names a
fault of the command, and its figures matched the recorded ones::

    OPEN  drc          3 of 4 items passed, 1158 s
            fail rule/NW.b1: 1560 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' ...
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN swe_mapper (not signed off): 29 passed; open: drc; not applicable: lock, frozen, rebuilt, faults

The Metal3 notch of swe_mapper-signoff-1 is gone. ``lock`` is not applicable in a clone that has
no copy of the locked files beside it, as in CI.

.. list-table::
   :header-rows: 1

   * - Check of the project's own
     - Result
   * - flat timing, func and shift, slow and fast
     - setup +0.226 ns (func slow), hold +0.039 ns (func fast); no partition port passes alone
       and fails flat
   * - skew between levels, slow corner
     - 0.217 ns at the worst partition's ports (target 0.30), 0.249 ns overall (0.50), latest
       register 2.387 ns (2.8)
   * - wells over the whole GDS
     - no marker
   * - floorplan, both levels
     - 5 of 5 and 12 of 12
   * - scan flush, four-state, read latency, TopMetal2, clock-path slew
     - pass; clock-path slew not applicable, since no SDC limits it

Every fault run failed as it should: the damaged floorplan, the broken chain, the control
register without reset, the extra register on the read path, the close TopMetal2 lines, the
tight clock-slew limit, the late partition clock, the scaled SPEF and the close NWells.
