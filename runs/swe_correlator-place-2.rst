swe_correlator, placement at four lanes
=======================================

``LAG_LANES`` was set to 4, the count that comes nearest the plan's estimate of 17,000 cells
(18,878 cells at 4 lanes, 22,103 at 8). The outline was redone from the 4-lane area at 58%
(see the partition floorplan document), 798.24 by 1050.84 um of core, and the partition was
synthesized, floorplanned and placed again with ``make ci-partition CORR_FROM=floorplan``.

The four lanes take fewer multipliers, so the multiplier paths lose their place at the top of
the list to the peak search's cross-multiplication. Worst paths after placement, slow corner,
5% derate, 250 ps uncertainty, ideal clocks::

    u_peak_search.stage3_left_low[28]$_DFF_P_/D (sg13g2_sdfrbpq_1)          6.901    6.131    0.770 (MET)
    u_peak_search.stage3_left_low[27]$_DFF_P_/D (sg13g2_sdfrbpq_1)          6.905    6.101    0.803 (MET)
    u_mac_array.g_lane[0].u_lane.product[22]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.905    6.052    0.854 (MET)

.. list-table::
   :header-rows: 1

   * - Run
     - LAG_LANES
     - Core (um)
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Placement overflow
     - Cell area (um²)
   * - place-1, run 3
     - 8
     - 871.20 x 1050.84
     - +0.437
     - 0
     - +0.282
     - 0.099
     - 471,047 (51%)
   * - place-2
     - 4
     - 798.24 x 1050.84
     - +0.770
     - 0
     - +0.283
     - 0.0996
     - 431,023 (51%)

Hold is read with ideal clocks and means little before the tree. The early sign-off passes
lock, sdc, constrained and exceptions, and the placed netlist is equivalent to the RTL with
``scan_en`` and ``test_mode`` held at 0. Nothing after placement was run.

Run place-3: starting utilization at 58%
----------------------------------------

Place-2 placed at 51%, because its outline had room for the tree and the repair on top of the
58%. The requirement is a starting utilization of 58%, so the outline is now the placed area
at 58% (694.08 by 1050.84 um of core), and the tree and repair come on top of it. The
floorplan check's utilization item, which failed at 51.4%, now reads the intended figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Cell area (um²)
   * - place-2
     - 798.24 x 1050.84
     - +0.770
     - 0
     - +0.283
     - 431,023 (51%)
   * - place-3
     - 694.08 x 1050.84
     - +0.891
     - 0
     - +0.283
     - 430,673 (59%)
