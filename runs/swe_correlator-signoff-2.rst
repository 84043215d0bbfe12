swe_correlator, second sign-off: PASS
=====================================

The routed partition of route-1 was signed off again, unchanged, with
``signoff run signoff/swe_correlator.toml --record`` and then without ``--record``. The bench
now holds eleven runs (``corner_cases`` is new) and reaches full coverage at this level.

The first run wrote the partition's figures to ``runs/signoff.csv`` and failed only the record
check, on the pending row that it no longer needed::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row swe_correlator:record: remove the row

With the row removed, the second run passed every check, in 34 minutes on eight cores beside
another sign-off::

    PASS  slack        39 of 39 items passed, 348 s
    PASS  drc          3 of 3 items passed, 584 s
    PASS  lvs          9 of 9 items passed, 186 s
    PASS  ir           2 of 2 items passed, 1021 s
    PASS  gatesim      22 of 22 items passed, 1439 s
    PASS  mutants      2 of 2 items passed, 2046 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS swe_correlator: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner
     - +0.657 ns
   * - Hold slack, fast corner
     - +0.082 ns
   * - Cell area
     - 447,547 um² (61.4% of the core)
   * - Power in the top's workload
     - 23.1 mW
   * - Synthesized cells
     - 18,878

The goals check was not applicable because this run began before the outline was added as a
goal. Mutants passed with survivors of the partition's own draw (doc/verification.rst, Mutants).
The density of the layers was not checked by the DRC deck, as its note says.
