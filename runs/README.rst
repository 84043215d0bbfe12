Runs
====

Each row is one run of the flow. Timing is at the slow corner with 5% derate and 250 ps setup
uncertainty; hold is read with ideal clocks before the tree, so it means little there.
Overflow is the global router's total in tracks, with the layer adjustments of the run's
record. A dash means the stage was not reached, and "not kept" a figure whose log a later build
of the same folder overwrote. The record of each run that decided
something is beside this file, named in the last column.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um²)
     - Record
   * - swe_correlator, place-1 run 1 (8 lanes)
     - placement
     - +0.441
     - 0
     - +0.210
     - --
     - --
     - 470,144 (51%)
     - swe_correlator-place-1
   * - swe_correlator, place-1 run 2 (8 lanes, 5% derate in the SDC)
     - placement
     - +0.289
     - 0
     - +0.196
     - --
     - --
     - 469,953 (51%)
     - swe_correlator-place-1
   * - swe_correlator, place-1 run 3 (8 lanes, port buffers)
     - placement
     - +0.437
     - 0
     - +0.282
     - --
     - --
     - 471,047 (51%)
     - swe_correlator-place-1
   * - swe_correlator, place-2 (4 lanes)
     - placement
     - +0.770
     - 0
     - +0.283
     - --
     - --
     - 431,023 (51%)
     - swe_correlator-place-2
   * - swe_correlator, place-3 (4 lanes, 58% start)
     - placement
     - +0.891
     - 0
     - +0.283
     - --
     - --
     - 430,673 (59.0%)
     - swe_correlator-place-2
   * - swe_correlator, route-1
     - GDS, sign-off OPEN
     - +0.657
     - 0
     - +0.082 (fast, propagated)
     - 0
     - 0
     - 447,547 (61.4%)
     - swe_correlator-route-1, swe_correlator-signoff-1
   * - swe_mapper, place-1 runs 1 to 3 (partition stand-in)
     - placement
     - -4.257 to -0.763
     - -1643.7 to -6.75
     - -0.477 to -0.490
     - --
     - --
     - 58.2% to 59.3%
     - swe_mapper-place-1
   * - swe_mapper, place-1 run 4
     - global route
     - -0.390
     - -1.98
     - -0.461
     - 47,189
     - --
     - 55.1%
     - swe_mapper-place-1
   * - swe_mapper, place-1 run 5
     - global route
     - -0.477
     - -8.32
     - -0.563
     - 43,813
     - --
     - 461,200 (51.7%)
     - swe_mapper-place-1
   * - swe_mapper, place-2 run 6 (new RTL and views)
     - global route
     - -0.035
     - -0.06
     - -0.487
     - 42,614
     - --
     - 474,100 (53.1%)
     - swe_mapper-place-2
   * - swe_mapper, place-2 run 9 (no register spreading)
     - global route
     - +0.225
     - 0
     - -0.453
     - 44,526
     - --
     - 485,800 (54.4%)
     - swe_mapper-place-2
   * - swe_mapper, place-3 run 12 (channels 151.2 um)
     - global route
     - +0.224
     - 0
     - -0.459
     - 9,174
     - --
     - 477,600 (48.9%)
     - swe_mapper-place-3
   * - swe_mapper, place-3 run 18 (channels by row)
     - global route
     - -0.420
     - -4.15
     - -0.488
     - 9,791
     - --
     - 475,300 (51.3%)
     - swe_mapper-place-3
   * - swe_mapper, place-4 run 21 (escape halo, channel band)
     - global route
     - -0.709
     - -8.32
     - -0.425
     - 10,889
     - --
     - not kept
     - swe_mapper-place-4
   * - swe_mapper, place-4 run 22 (read-data registers at their SRAM)
     - global route
     - -0.235
     - -1.04
     - -0.413
     - 11,735
     - --
     - 490,846 (52.4%)
     - swe_mapper-place-4
   * - swe_mapper, route-1 run 23 (cuts by region in the placement too)
     - global route
     - -0.782
     - -14.34
     - -0.383
     - 2,165
     - --
     - not kept
     - swe_mapper-route-1
   * - swe_mapper, route-1 run 24 (cuts by region at global route only)
     - detailed route
     - +0.141 (tree), +0.620 (global route)
     - 0
     - +0.168
     - 1,677 (probe)
     - 21
     - not kept
     - swe_mapper-route-1
   * - swe_mapper, route-1 run 25 (abstract cut back to the pins)
     - sign-off, timing and layout checks
     - -0.377 (sign-off)
     - -3.35
     - +0.068
     - about 2,400
     - 0
     - 522,830
     - swe_mapper-route-1
   * - swe_mapper, route-1 run 26 (port buffers, first repair stage)
     - sign-off, timing and layout checks
     - -0.647 (sign-off)
     - -8.00
     - +0.109
     - about 2,400
     - 0
     - 522,640
     - swe_mapper-route-1
   * - swe_mapper, route-1 run 27 (scan enable's port net freed, repair stage)
     - sign-off, timing and layout checks
     - +0.228 (sign-off)
     - 0
     - +0.040
     - 2,483
     - 0
     - 519,730
     - swe_mapper-route-1
   * - swe_correlator, signoff-2 (route-1 layout, whole sign-off)
     - sign-off, PASS
     - +0.657
     - 0
     - +0.082
     - 0
     - 0
     - 447,547 (61.4%)
     - swe_correlator-signoff-2
   * - swe_mapper, signoff-1 (run 27 after the repair stage, whole sign-off)
     - sign-off, FAIL on DRC
     - +0.228
     - 0
     - +0.040
     - 2,483
     - 1,561 (M3.b 1, NW.b1 1,560)
     - 519,730
     - swe_mapper-signoff-1
   * - both levels, signoff-2 (make signoff from a clean checkout of e1f60d5)
     - sign-off: partition PASS, top OPEN on the command's well markers
     - +0.657 and +0.228
     - 0
     - +0.082 and +0.040
     - 0 and 2,483
     - top 1,560 (NW.b1, pending as a fault of the command)
     - 447,547 and 519,730
     - swe_mapper-signoff-2
   * - swe_mapper, route-2 run 28 (back-to-back gap, no rows in the gaps, full capacity, diodes)
     - GDS, sign-off FAIL on setup and slew
     - -0.176
     - -0.487
     - +0.086
     - 0
     - 0
     - 520,300
     - swe_mapper-route-2
   * - swe_mapper, route-2 run 28 with the scaled repair stage and ``top-fix``
     - GDS, slack and electrical PASS
     - +0.078
     - 0
     - +0.086
     - 0
     - 0
     - 521,751
     - swe_mapper-route-2
   * - both levels, signoff-3 (make signoff from a clean checkout of 220660b, release 1.0)
     - sign-off: PASS at both levels
     - +0.657 and +0.078
     - 0
     - +0.082 and +0.086
     - 0 and 0
     - 0 and 0
     - 447,547 and 521,751
     - swe_mapper-signoff-3
   * - swe_correlator, budgets-2 (budgets by group and direction, inverters for the tree)
     - sign-off PASS apart from the unrecorded figures
     - +0.905
     - 0
     - +0.083
     - 0
     - 0
     - 448,262
     - swe_mapper-budgets-2
   * - swe_mapper, budgets-2 top 1 (budget views, job and request registers in the port columns, RTL of release 1.0)
     - placement
     - -0.046 against the budget view
     - -0.046
     - -0.446 (ideal clocks)
     - --
     - --
     - --
     - swe_mapper-budgets-2
   * - swe_mapper, budgets-2 top 3 (the dispatcher's change)
     - GDS, sign-off FAIL on setup
     - -1.626
     - -16
     - --
     - 0
     - --
     - --
     - swe_mapper-budgets-2
   * - swe_mapper, budgets-2 top 4 (request skid buffers beside the arbiters, fix stage to drive 8)
     - GDS, slack, electrical and clocks PASS, budget check PASS
     - +0.050
     - 0
     - +0.035
     - 0
     - --
     - 525,926
     - swe_mapper-budgets-2
   * - both levels, signoff-4 (make signoff from a clean checkout of 6232aaf, release 1.1)
     - sign-off: PASS at both levels, budget check PASS
     - +0.905 and +0.050
     - 0
     - +0.083 and +0.035
     - 0 and 0
     - 0 and 0
     - 448,262 and 525,926
     - swe_mapper-signoff-4
   * - swe_mapper_confidence_threshold, eco-1 layout 1 (cells at the mean of their nets)
     - ECO routed
     - -2.009 (flow's timing)
     - -29.4
     - +0.279
     - 0
     - 0
     - --
     - swe_mapper_confidence_threshold-eco-1
   * - swe_mapper_confidence_threshold, eco-1 layout 2 (registers beside the compare)
     - ECO routed, sign-off FAIL on setup and electrical
     - -0.840
     - --
     - +0.035
     - 0
     - 0
     - --
     - swe_mapper_confidence_threshold-eco-1
   * - swe_mapper_confidence_threshold, eco-1 layout 3 (buffers on the nets that the patch reads)
     - ECO routed, slack PASS, electrical FAIL
     - +0.050
     - 0
     - +0.035
     - 0
     - 0
     - --
     - swe_mapper_confidence_threshold-eco-1
   * - swe_mapper_confidence_threshold, eco-1 layout 6 (fanout groups)
     - ECO routed, sign-off PASS but for the function group, run apart
     - +0.050
     - 0
     - +0.035
     - 0
     - 0
     - 527,630
     - swe_mapper_confidence_threshold-eco-1
   * - both levels and the ECO, signoff-5 (make signoff from a clean checkout of 0e8d0ad, release 1.2)
     - sign-off: PASS at both levels and the ECO, budget check PASS on both tops
     - +0.905, +0.050, +0.050
     - 0
     - +0.083, +0.035, +0.035
     - 0 and 0
     - 0, 0 and 0
     - 448,262, 525,926, 527,630
     - swe_mapper-signoff-5
   * - both levels, spares-1 (spare cells after global placement, through make top-fix)
     - sign-off: partition FAIL on record alone, top slack FAIL (lvs, equiv, structure, electrical PASS)
     - +0.733, -1.204
     - 0, -7.141 (recovery)
     - +0.096, +0.055
     - 0 and 0
     - 0 and 0
     - 453,241, --
     - swe_mapper-spares-1
   * - swe_mapper, tree-1 layout 1 (designed trunk, balance on the placement's estimates)
     - routed and fixed, sign-off's slack PASS, electrical FAIL (fanout 9 and 12)
     - +0.003
     - 0
     - +0.076
     - 0
     - 0
     - --
     - swe_mapper-tree-1
   * - swe_mapper, tree-1 layout 2 (second balance on the routed database)
     - routed and fixed, parasitics FAIL (26 trunk nets without parasitics)
     - +0.127
     - 0
     - +0.017
     - 0
     - 0
     - --
     - swe_mapper-tree-1
   * - swe_mapper, tree-1 layout 3 (no wire rule on the trunk, partition margin 0.95 ns)
     - routed and fixed, parasitics FAIL (the same 26 nets)
     - +0.047
     - 0
     - +0.036
     - 0
     - 0
     - --
     - swe_mapper-tree-1
   * - both levels, tree-1 layout 4 (trunk nets named apart, spare cells)
     - routed and fixed, sign-off's slack, electrical and parasitics PASS, insertion 3.005 ns FAIL
     - +0.200
     - 0
     - +0.103
     - 0
     - 0
     - --
     - swe_mapper-tree-1
   * - both levels, tree-1 layout 5 (partitions balanced on the routed database alone)
     - routed and fixed, sign-off PASS but for its record, every clock target met
     - +1.290, +0.210
     - 0
     - +0.083, +0.099
     - 0 and 0
     - 0 and 0
     - 457,791, --
     - swe_mapper-tree-1
   * - both levels, correlation-1 (the flow's timing against the sign-off's, release 1.2 and 1.3)
     - routed databases of runs swe_mapper-signoff-5 and -6
     - --
     - --
     - --
     - --
     - --
     - --
     - swe_correlator-correlation-1, swe_mapper-correlation-1
   * - both levels and the ECO, signoff-6 (make signoff from a clean checkout of 44f2718, release 1.3 candidate)
     - sign-off: PASS at both levels, FAIL at the ECO on nets_rerouted (802 against 800); release bars PASS at both levels
     - +1.290, +0.210, +0.096
     - 0
     - +0.083, +0.099, +0.091
     - 0 and 0
     - 0, 0 and 0
     - 457,791, 543,226, 545,870
     - swe_mapper-signoff-6
   * - swe_mapper, budgets-3 layout A (budget views with 0.5 ns kept, in synthesis and layout; driver stacks)
     - routed and fixed, sign-off's slack FAIL
     - -0.523
     - -7.033
     - +0.272
     - not kept
     - 0
     - --
     - swe_mapper-budgets-3
   * - swe_mapper, budgets-3 layout B and ir-1 layout 2 (kept budget views in the layout stages alone; driver stacks)
     - routed and fixed, sign-off's slack and electrical FAIL, budget check FAIL, IR drop 0.137%
     - -0.556
     - -1.167
     - +0.212
     - not kept
     - 0
     - --
     - swe_mapper-budgets-3, swe_mapper-ir-1
   * - swe_mapper, ir-1 layout 3 (driver stacks of five in two columns, plain budget views)
     - routed and fixed, sign-off's slack FAIL, IR drop 0.122%
     - -0.417
     - -0.457
     - +0.336
     - not kept
     - 0
     - --
     - swe_mapper-ir-1
   * - swe_mapper_confidence_threshold, eco-3 layout 2 (route with the base's wires held, on run signoff-6's base)
     - ECO laid out, frozen check: nets_rerouted 683, cells_added 274
     - +0.168
     - 0
     - +0.087
     - --
     - 0
     - --
     - swe_mapper_confidence_threshold-eco-3
   * - swe_mapper_confidence_threshold, eco-3 layout 4 (as 2, a track clear beside the clock's Metal4 and Metal5 wires)
     - ECO laid out, 347 nets wired anew, 275 new
     - +0.106
     - 0
     - +0.100
     - --
     - 0
     - --
     - swe_mapper_confidence_threshold-eco-3
   * - both levels and the ECO, signoff-7 (make signoff from a clean checkout of 1be3bb9: the ECO's held route)
     - sign-off: PASS at both levels, FAIL at the ECO on electrical (the new registers' read-back over 300 fF) and on a pending row left after its goals were met; release bars PASS at both levels
     - +1.290, +0.210, +0.126
     - 0
     - +0.083, +0.099, +0.095
     - 0 and 0
     - 0, 0 and 0
     - 457,791, 543,226, 546,200
     - swe_mapper-signoff-7
   * - both levels and the ECO, signoff-8 (make signoff from a clean checkout of 4bb755e, release 1.3)
     - sign-off: PASS at both levels and the ECO; release bars PASS at all three
     - +1.290, +0.210, +0.126
     - 0
     - +0.083, +0.099, +0.095
     - 0 and 0
     - 0, 0 and 0
     - 457,791, 543,226, 545,886
     - swe_mapper-signoff-8
   * - swe_mapper, ndr-1 (a small case of two drive-16 buffers and eight flip-flops, four variants: wire rule and net named as its driver)
     - sign-off parasitics only: nets named as their drivers lose parasitics in the timer, with or without the rule
     - --
     - --
     - --
     - --
     - 0
     - --
     - swe_mapper-ndr-1
   * - swe_mapper_error_halt, eco-1 layout 1 (spares nearest each gate's loads)
     - ECO laid out
     - -0.297
     - --
     - --
     - --
     - --
     - --
     - swe_mapper_error_halt-eco-1
   * - swe_mapper_error_halt, eco-1 layout 2 (spares nearest the inputs' drivers; signed off)
     - sign-off FAIL on frozen (Metal5 and Via4 changed on 6 nets) and fanout (10 at one buffer)
     - +0.127
     - 0
     - --
     - --
     - 0
     - --
     - swe_mapper_error_halt-eco-1
   * - swe_mapper_error_halt, eco-1 layouts 3 to 6 (the halt joined to the other input of the enable net's four gates)
     - ECO laid out
     - -0.447, -0.313, -0.514, -0.279
     - --
     - --
     - --
     - --
     - --
     - swe_mapper_error_halt-eco-1
   * - swe_mapper_error_halt, eco-1 layouts 7 to 9 (the enable net's inverter reads run; three forms of the run term)
     - ECO laid out
     - -0.652, +0.013, -0.065
     - --
     - --
     - --
     - --
     - --
     - swe_mapper_error_halt-eco-1
   * - swe_mapper_error_halt, eco-1 layout 10 (the run term through nand2 gates and a spare inverter beside the enable net's inverter; signed off)
     - sign-off: every check but the run record passed, after the reset branch was held under the fanout limit
     - +0.070
     - 0
     - +0.094
     - --
     - 0
     - 545,886
     - swe_mapper_error_halt-eco-1
   * - both levels and both ECOs, signoff-9 (make signoff from a clean checkout of 0f9c36f, release 1.4)
     - sign-off: PASS at both levels and both ECOs; release bars PASS at all four
     - +1.290, +0.210, +0.126, +0.070
     - 0
     - +0.083, +0.099, +0.095, +0.094
     - 0 and 0
     - 0, 0, 0 and 0
     - 457,791, 543,226, 545,886, 545,886
     - swe_mapper-signoff-9
   * - both levels, breakdown-1 (power, area and repair buffers of release 1.4's partition and released top, on run signoff-9's build)
     - sign-off's databases read: groups add up to 23.553 and 122.437 mW and to the cell areas
     - --
     - --
     - --
     - --
     - --
     - 457,791 and 545,886
     - swe_mapper-breakdown-1
   * - swe_correlator, area-1 final (release 1.4's RTL, margin 0.1 ns, 150 um clock leaves, buf_1 scan enable leaves; trial signoff_final)
     - sign-off FAIL on bench, coverage, mutants and gate simulation (ID register test) and on record; layout, timing, clock, equivalence, DRC and LVS PASS
     - +1.012
     - 0
     - +0.081
     - --
     - 0
     - 447,014 (61.3%)
     - swe_correlator-area-1
   * - swe_correlator, area-1 b0 (clock-gated RTL of a7c08e7, release 1.5 settings; trials trial_b0 and trial_b0_power)
     - slack, electrical, clocks and power PASS (power run apart)
     - +0.729
     - 0
     - +0.078
     - --
     - --
     - 441,877
     - swe_correlator-area-1
   * - swe_correlator, area-1 f1 (b0 with scan enable inverters and a clock path slew limit, not adopted; trial trial_f1)
     - slack, electrical, clocks and power PASS
     - +1.011
     - 0
     - +0.069
     - --
     - --
     - 440,928
     - swe_correlator-area-1
   * - swe_mapper, area-1 layout A (release 1.4's function, no new clock gates)
     - global route (hold propagated)
     - +0.104
     - 0
     - +0.244
     - --
     - --
     - 538,012
     - swe_mapper-area-1
   * - swe_mapper, area-1 layout B (flip-flop reset ties shared)
     - global route (hold propagated)
     - +0.193
     - 0
     - +0.313
     - --
     - --
     - 535,591
     - swe_mapper-area-1
   * - swe_mapper, area-1 layout C (clock gates, SRAM ties shared, placement keeping none of its repair)
     - global route (hold propagated)
     - -0.734
     - -4.113
     - +0.162
     - --
     - --
     - 544,607
     - swe_mapper-area-1
   * - swe_mapper, area-1 layout D (C with trunk double spacing and hub stacking)
     - global route (hold propagated)
     - -1.341
     - -4.407
     - +0.166
     - --
     - --
     - 532,354
     - swe_mapper-area-1
   * - swe_mapper, area-1 layout E (clock gates, SRAM ties shared, hub stacking)
     - global route (hold propagated)
     - +0.075
     - 0
     - +0.244
     - --
     - --
     - 533,044
     - swe_mapper-area-1
   * - swe_mapper, area-1 layout F (clock gates, SRAM ties shared, trunk double spacing)
     - global route (hold propagated)
     - -0.030
     - -0.065
     - +0.212
     - --
     - --
     - 533,136
     - swe_mapper-area-1
   * - both levels, signoff-10 (make signoff from a clean checkout of 1647086, release 1.5)
     - sign-off: FAIL at both levels on the cell area goals and at the top on the levels check, every other check PASS, release bars not run
     - +0.729, +0.121
     - 0
     - +0.078, +0.085
     - 0 and 0
     - 0 and 0
     - 441,877 and 539,886
     - swe_mapper-signoff-10
   * - swe_mapper, crossing layout 1 (release 1.6's first control crossing change, one pass of the last repair)
     - sign-off: setup and hold pass, the locked resets_min fails
     - +0.227
     - 0
     - +0.105
     - 0
     - 0
     - 541,790
     - swe_mapper-crossing-1
   * - swe_mapper, crossing layout 2 (with the launch register, one pass of the last repair)
     - the sign-off's slack check after the repair stages
     - -0.235
     - -1.688
     - --
     - 0
     - 0
     - --
     - swe_mapper-signoff-11
   * - swe_mapper, crossing layout 2, four passes upsizing every stage of the listed paths
     - the sign-off's slack check after each pass
     - -0.235, -0.184, -0.008, -1.083
     - -1.688, -0.482, -0.008, -5.015
     - --
     - 0
     - 0
     - --
     - swe_mapper-signoff-11
   * - swe_mapper, crossing layout 2, four passes upsizing stages with a slew of 0.3 ns or more
     - the sign-off's slack check after each pass
     - -0.237, -0.186, -0.030, +0.111
     - -1.695, -0.532, -0.030, 0
     - +0.069
     - 0
     - 0
     - 543,084
     - swe_mapper-signoff-11
   * - both levels, signoff-11 (make signoff from a clean checkout of 475b9d6, release 1.6)
     - sign-off: OPEN at both levels (the locked resets_min with coverage, mutants and its gate simulation, the cell area goals, the top's levels check); flat timing fails in shift mode
     - +0.729, +0.111
     - 0
     - +0.078, +0.069
     - 0 and 0
     - 0 and 0
     - 441,877 and 543,084
     - swe_mapper-signoff-11
   * - swe_mapper, reset layout 1 (line placed by the placer, release 1.6's partition)
     - detailed route (flat timing on the placement: shift +0.610 ns)
     - -0.027
     - -0.027
     - +0.217
     - not kept
     - not kept
     - --
     - swe_mapper-reset-1
   * - swe_mapper, reset layout 2 (line on fixed sites, the top's loads behind a free buffer)
     - global route (flat timing on the placement: shift -0.578 ns)
     - -0.102
     - -0.160
     - +0.298
     - not kept
     - --
     - --
     - swe_mapper-reset-1
   * - swe_mapper, reset layout 3 (the top's loads on the nearest line buffer)
     - global route (flat timing on the placement: shift +0.577 ns)
     - +0.144
     - 0
     - +0.260
     - not kept
     - --
     - --
     - swe_mapper-reset-1
   * - swe_mapper, reset layout 4 (the top's loads on the middle buffer)
     - sign-off; antenna failed on the port's net (395 against 200)
     - +0.290
     - 0
     - +0.099
     - 0
     - 0
     - 538,400
     - swe_mapper-reset-1
   * - swe_mapper, reset layout 5 (a diode beside the first buffer)
     - the sign-off's slack, electrical and antenna checks
     - +0.211
     - 0
     - +0.275
     - 0
     - 0
     - --
     - swe_mapper-reset-1
   * - both levels, signoff-12 (make signoff from a clean checkout of 2d70454, release 1.7)
     - sign-off: OPEN at both levels (the cell area goals, the top's control mutants and levels check); the port properties' fault run failed until commit ea5c249
     - +0.729, +0.209
     - 0
     - +0.078, +0.095
     - 0 and 0
     - 0 and 0
     - 441,877 and 537,766
     - swe_mapper-signoff-12
   * - swe_mapper, mutants-1 (the top's lock, design, bench, mutants and coverage, six runs at commits 36a54c8, 4627022 and fac2d03)
     - function checks only: control mutants 14 of 20 where the divider's check cycle was set aside (runs 1, 3, 4 and 5; 3 to 5 with patience = 3), 13 of 20 in runs 2 and 6
     - --
     - --
     - --
     - --
     - --
     - --
     - swe_mapper-mutants-1
   * - swe_mapper, mutants-2 (the top's function checks with the port cycle regression as an extra bench)
     - function checks only: 29 of 30 and 16 of 20 with the divider's check cycle set aside; the design's own bench alone 28 of 30 and 14 of 20
     - --
     - --
     - --
     - --
     - --
     - --
     - swe_mapper-mutants-2
