swe_correlator, first sign-off of the routed partition
======================================================

The routed partition of run route-1 was signed off with ``signoff run
signoff/swe_correlator.toml -j 8``. The sign-off read the synthesized netlist and the final DEF
and GDS from ``build/swe_correlator/final/``. It took three runs, on the same layout.

Run 1: the bench did not build
------------------------------

The partition's bench is the top's, and the top's trace banks hold the kit's SRAM. The sign-off
configuration named no such macro, so every check that runs the bench stopped at its build::

    ERROR bench        0 of 1 items passed, 1 s
            error run: the bench does not build: %Error-MODMISSING: rtl/top/trace_bank.sv:19:5: Cannot find file
            containing module: 'RM_IHPSG13_1P_256x64_c2_bm_bist' (a macro needs its [[macro]] entry, ...)
    SIGNOFF FAIL swe_correlator (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir, record

Everything that reads the layout passed in this run, DRC and LVS included (drc in 613 s). The
configuration now names the SRAM under ``[[macro]]`` by its name alone, as the top's does.

Run 2: the checks that run the bench
------------------------------------

With ``--only bench,coverage,mutants,gatesim,power,ir,macros`` (21 minutes, 20 of them
mutants), bench, coverage, mutants, power and ir passed. Power is 23.1 mW in the top's
workload. Gate-level simulation failed in every test, for the synthesized and the routed
netlist alike::

    fail synth/test=workload: fails from seed1, seed2, ones: %Error: trace_writer.sv:409: Assertion failed in
         swe_mapper_tb.dut.u_writer.p24_no_loss: 'assert' failed.
    core_clk period 7.500 ns
    swe_mapper_tb: run workload, seed 1
    [4.0] %Error: trace_writer.sv:409: Assertion failed in swe_mapper_tb.dut.u_writer.p24_no_loss: 'assert' failed.

The run from an all-ones start stops at the same time on another assertion of the top::

    [4.0] %Error: window_crossbar.sv:234: Assertion failed in swe_mapper_tb.dut.u_xbar.g_check[0].fixed_return: 'assert' failed.

Both assertions are in the top's RTL and fire on the first clock edge. They are disabled only
by ``core_rst_sync_n``, the output of the top's reset synchronizer, which starts high from a
random or all-ones state until the reset has passed through it. The partition's netlist plays no
part in this, since the synthesized netlist fails in the same way, and the RTL bench passes.
The item stays open in ``signoff/pending`` until the top's assertions wait for the reset.

Run 3: the whole sign-off
-------------------------

The whole run took 26 minutes on 8 cores, most of it in mutants (1,538 s) and DRC (1,079 s),
which ran beside the other checks. Every check passed except the two open items below::

    PASS  drc          3 of 3 items passed, 1079 s
    PASS  lvs          9 of 9 items passed, 208 s
    PASS  mutants      2 of 2 items passed, 1538 s
    OPEN  gatesim      0 of 20 items passed, 780 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN swe_correlator (not signed off): 26 passed; open: gatesim, record; not applicable: frozen,
    macros, rebuilt, levels, goals, faults

Mutants passed with nine survivors, which belong to the shared bench. Among them, two registers
of the normalizer are never reset (``u_normalize.u_divider.check``, ``u_normalize.u_isqrt.count``)
and ``u_reset_sync.stage1`` stuck at 1 goes unseen.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner (ns)
     - +0.657
   * - Hold slack, fast corner (ns)
     - +0.082
   * - Clock latency, slow (ns)
     - 1.058
   * - Clock skew (ns)
     - 0.106
   * - Port skew, slow (ns)
     - 0.045 (at most 0.3)
   * - Clock slew, typical (ps)
     - 50.4 (at most 150)
   * - Utilization
     - 61.4%
   * - Router DRC, DRC and LVS markers
     - 0, 0, 0
   * - Wire length (um)
     - 918,826 (Metal2 276,746, Metal3 412,009, Metal4 230,071)
   * - Power, top's workload (mW)
     - 23.1

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``gatesim``
     - 0 of 20 tests
     - assertions of the top's RTL fire at 4 ns, before its reset synchronizer has asserted its
       output, in every gate-level run
   * - ``record``
     - no row
     - ``runs/signoff.csv`` has no row for the partition until a run with ``--record`` is
       committed

Not checked: metal density (the sign-off's DRC notes that density was not checked), the
stricter antenna deck, and the scan chains in simulation, which the sign-off does not trace.
