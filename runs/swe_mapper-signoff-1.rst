swe_mapper, first whole sign-off
================================

The routed top of run 27, after its repair stage, was signed off whole with
``signoff run signoff/swe_mapper.toml --record`` on six cores, beside the partition's own
sign-off, which passed on the same partition GDS. The run took 32 minutes, most of them in
mutants (1,892 s) and DRC (1,322 s), which ran beside the other checks.

Every check but DRC passed::

    PASS  slack        45 of 45 items passed, 360 s
    PASS  clocks       16 of 16 items passed, 624 s
    PASS  lvs          11 of 11 items passed, 548 s
    PASS  ir           2 of 2 items passed, 678 s
    PASS  gatesim      22 of 22 items passed, 1322 s
    PASS  mutants      2 of 2 items passed, 1892 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  drc          3 of 5 items passed, 1322 s
            fail rule/M3.b: 1 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 μm.' at (4930.84, 803.23) in swe_mapper
            fail rule/NW.b1: 1560 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (3933.64, 803.25) in swe_mapper, ...
            note: black boxes, not checked inside: swe_correlator (passed in build/swe_correlator/signoff/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
    SIGNOFF FAIL swe_mapper (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner
     - +0.228 ns
   * - Hold slack, fast corner
     - +0.040 ns
   * - Port skew at the port registers, slow corner
     - 0.104 ns on ``core_clk``, 0.009 ns on ``ctrl_clk``
   * - Clock slew at the registers, typical corner
     - 54 ps
   * - Static IR drop
     - 0.116 % on VDD, 0.089 % on VSS
   * - Power in the workload
     - 119.2 mW, each partition counted with its own 23.1 mW
   * - Coverage
     - 100 % of lines and branches
   * - Mutants
     - 29 of 30, 14 of 20 in control logic

M3.b
----

The Metal3 notch lies at a pin of u_corr3. The partition's wire into that pin stands 5 nm out of
the pin's shape, and the first version of the abstract's cut had taken that jog off with the
rest of the obstruction inside the pin. The top's wire then ended 0.115 um beside it. The kit's
Metal3 table on a 21 x 20 um clip of the merged GDS found the same pair. The abstract now cuts
an obstruction only where the pin's shape covers the part removed, and the same clip of the
new layout is clean.

NW.b1
-----

The markers are 1.66 um wide bands, 73 um high, inside the SRAMs that stand back to back (rows
2 and 3, rows 4 and 5, 1.75 and 1.79 um apart), at the edges that face each other. The command
notes that it does not look inside the kit's SRAM. The kit's NWell and NBuLay tables, run by
the project over the whole merged GDS with the SRAMs' own layout in place, find nothing, and a
pair of the kit's SRAMs placed 1.79 um apart back to back is clean alone too. The item stands in
``signoff/pending`` as a fault of the command, and ``make check-wells`` stands in for it.

Not run: the stricter antenna deck on the merged GDS, and density.
