Release 1.2: make signoff from a clean checkout, with the ECO
=============================================================

Run swe_mapper-signoff-5 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh clone
of commit 0e8d0ad, with ``build/`` linked to an empty folder. It ran all 28 steps in 94
minutes and every one passed: release 1.1's two levels from synthesis to GDS with their
sign-offs and checks, as in run swe_mapper-signoff-4, then the ECO on the top, its sign-off,
its equivalence, views and the project's checks of the ECO'd top. The run wrote its figures to
``runs/signoff.csv``, the ECO's configuration for the first time.

The release 1.1 steps gave run swe_mapper-signoff-4's figures again: partition setup +0.905 ns
and hold +0.083 ns, top setup +0.050 ns and hold +0.035 ns, 21,036 cells after synthesis and
34,524 placed at the top. The ECO took 54 seconds from the patched synthesis to the final
GDS, and its DEF equals byte for byte the one of layout 6 of record
swe_mapper_confidence_threshold-eco-1, which was built in another folder::

    eco: 139 cells, 8 registers, 26 endpoints in the patch
    eco: 147 cells added, 26 register inputs moved
    eco: 89 cells that drove nothing removed
    eco: 58 buffers take the patch's pins off nets with little slack, many loads or loads far away
    eco: 8 registers joined to scan chain 8 ahead of u_regress.confidence\[3\]$_DFFE_PP_
    eco: 400 nets to route again

The sign-offs, each with its figures ahead of its verdict::

    figures: ... power_mw=22.943 period_ns=7.5 setup_slack_ns=0.90484 hold_slack_ns=0.083319 ...
    SIGNOFF PASS swe_correlator: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

    figures: ... power_mw=118.54 period_ns=7.5 setup_slack_ns=0.050247 hold_slack_ns=0.034684 ...
    SIGNOFF PASS swe_mapper: 30 passed; not applicable: frozen, rebuilt, faults, record

    PASS  frozen       9 of 9 items passed, 131 s
            note: placement: frozen.except allows 89 changes
            note: clock_tree: frozen.except allows 8 changes
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... synth_cells=21182 ... power_mw=118.61 period_ns=7.5 setup_slack_ns=0.050173 hold_slack_ns=0.034683 ...
    SIGNOFF PASS swe_mapper_confidence_threshold: 31 passed; not applicable: rebuilt, faults, record

The equivalence step proved the ECO'd netlist equal to the patched synthesis, strictly
register by register with the scan enable and test mode held at 0, and found the copy with
``eco_conf_40`` made a NOR not equivalent; the tools' notes give its lines.

The project's checks of the ECO'd top, each with its fault run::

    scan flush: chain 8, 1946 flops, pass
    SCAN FLUSH PASS
    check_antenna: 0 markers (none) in .../eco/confidence_threshold/antenna/swe_mapper_antenna.lyrdb
    flat timing: func slow setup WNS 0.050 ns (TNS 0.000), hold WNS 0.310 ns (TNS 0.000), 4 ports worse flat than budgeted
    flat timing: func fast setup WNS 2.938 ns (TNS 0.000), hold WNS 0.035 ns (TNS 0.000), 4 ports worse flat than budgeted
    budget check: PASS, 150 budgeted ports in 4 placements, 4 runs, least setup margin 0.453 ns at func_slow u_corr0/res_data[10]
    check-views: PASS

The four ports worse flat than alone are the partitions' ``rst_n`` again, bounded by a
``set_max_delay`` from the top's reset port. Four-state (31 control outputs known), read
latency (6 cycles in every partition), the port properties (15 passed), TopMetal2, clock slew
(no limit in the constraints) and the skew between levels (0.159 ns at the ports, 0.304 ns
overall, as release 1.1) passed too.

``signoff run --release`` then passed on all three configurations on the same build::

    SIGNOFF PASS swe_correlator: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS swe_mapper: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS swe_mapper_confidence_threshold: 32 passed; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (this run's rebuild)
     - Release 1.2 (the ECO'd top)
   * - Setup, slow corner, and hold, fast corner (ns)
     - +0.050, +0.035
     - +0.050, +0.035
   * - Flat timing, setup and hold (ns)
     - +0.050, +0.035
     - +0.050, +0.035
   * - Least budget margin (ns)
     - 0.454, shift slow at ``u_corr0/res_data[10]``
     - 0.453, functional slow at ``u_corr0/res_data[10]``
   * - Cells after synthesis, and placed
     - 21,036, 34,524
     - 21,182, 34,640
   * - Power in the workload (mW), IR drop
     - 118.54, 0.119%
     - 118.61, 0.119%
   * - Bench
     - 11 runs, 85 s
     - 12 runs, 74 s
   * - Mutants, top
     - 29 of 30, 14 of 20
     - 29 of 30, 14 of 20
   * - Cells added, removed, resized, moved; nets rerouted
     - --
     - 205, 89, 0, 0; 635

Not run: layer density and a second placement seed, as before. The bench's run time stays
over the 40 s aim, and the latest top register's arrival on the sign-off's extraction stays
open (``signoff/pending``); the ECO did not touch either.
