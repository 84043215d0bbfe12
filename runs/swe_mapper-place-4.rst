swe_mapper placement, fourth round: the read-data registers
===========================================================

The regression's non-restoring divider (commit "Make the regression divider's step
non-restoring") took the sum-sign select out of the divider's cycle. The top was then
synthesized and placed again on the floorplan of run 18. Every run below took the top from
synthesis or floorplan through placement and setup repair to a global route
(``make top-timing top-route-probe``) on four threads, except run 19 on eight.

Cause
-----

Runs 19 and 20 lost what the divider gained, on a path that had passed before::

    u_store.u_bank8.u_sram/A_DOUT[25] (RM_IHPSG13_1P_256x64_c2_bm_bist)   5.436
    rebuffer8375/X (sg13g2_buf_1)                                         6.184
    rebuffer19090/X (sg13g2_buf_2)                                        7.120
    u_store.u_bank8.dout[25]$_DFF_P_/D (sg13g2_sdfrbpq_1)                 7.408   slack -0.706

The SRAM's clock to output leaves about 1.3 ns of the cycle, and the 46.2 um pin-escape halo
of run 18 held every read-data register at least 46 um from the SRAM's outputs. The placer
then pulled the registers further, toward the channel's select. Run 21 moved most of the
keep-out from the pin edge to the middle of the channel and kept a 7.56 um escape halo, but
the registers still followed their fan-out (-0.709 ns). Run 22 also holds each bank's
read-data register in a region three rows high right outside the escape halo
(``flow/swe_mapper/fences.tcl``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - SRAM access (ns)
     - Utilization
   * - 18
     - end of the third round
     - -0.420
     - -4.15
     - -0.488
     - 9,791
     - -0.005
     - 51.3%
   * - 19
     - non-restoring divider, eight threads
     - -0.843
     - -38.36
     - -0.477
     - 15,533
     - -0.706
     - not kept
   * - 20
     - as 19 on four threads
     - -0.843
     - -38.36
     - -0.477
     - not read
     - -0.706
     - not kept
   * - 21
     - escape halo 8.4 um, keep-out band in the channel's middle
     - -0.709
     - -8.32
     - -0.425
     - 10,889
     - -0.709
     - not kept
   * - 22
     - escape halo 7.56 um, read-data registers held at their SRAM
     - -0.235
     - -1.04
     - -0.413
     - 11,735
     - +1.275
     - 52.4%

Runs 19 and 20 gave the same figures, so the thread count did not change the result. In run
22 the worst path runs from the regression's ``slope`` register into the divider's ``term``
register (-0.235 ns), inside the target of -0.375 ns at placement. Edge 1 to 2 has +0.409 ns,
edge 3 to 4 +1.038 ns, and the partition ports +0.367 ns at worst. The floorplan check passes 12
of 12 on the top.

Not run: the clock tree, hold repair, detailed route and sign-off of the top. Global route
still overflows by 11,735 tracks, mostly in channel B and the west gap, as in run 18.
