The top's control mutants and the sign-off's time-outs
======================================================

Run swe_mapper-signoff-12 (release 1.7) counted 13 of the top's 20 control mutants as caught,
against a bar of 14, with mutant 93 among the survivors. Mutant 93 is the divider's check
cycle (``corr_divider``, ``check`` stuck at 0 in ``!check``, in ``u_corr2``), which changes no
output (verification plan, Mutants). The sign-off command sets such a survivor aside when its
analysis of what the mutant changes finishes, and states that on a large design the analysis
may not finish, in which case the mutant stays a survivor. Its ``patience`` setting multiplies
every time-out of its tools.

Runs
----

Each run is ``signoff run signoff/swe_mapper.toml --only lock,design,bench,mutants,coverage``
with its own output folder, on release 1.7's RTL and bench.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, setting, conditions
     - Mutant 93
     - Control draw
   * - 1
     - 36a54c8 (pending row still in), no ``patience``; alone on the machine (load 0.08)
     - set aside (its analysis proved in 15.9 s)
     - 14 of 20; the pending row failed, "nothing fails under the pending row"
   * - 2
     - 4627022 (row removed), no ``patience``; clean clone, CI's entry point with an empty
       home, alone on the machine
     - survivor (its analysis stopped after 4.8 s with no verdict; the analyses of mutants
       100, 104 and 108 printed nothing)
     - 13 of 20, mutants check failed
   * - 3
     - 4627022 with ``patience = 3``; clean clone, empty home, side by side with run 4
     - set aside (proved in 20.0 s)
     - 14 of 20, mutants check passed
   * - 4
     - 4627022 with ``patience = 3``; side by side with run 3
     - set aside (proved in 24.9 s)
     - 14 of 20, mutants check passed

The project's CI run of commit 36a54c8 gave run 1's verdicts. In every run the draw over all
modules caught 28 of 30 (survivors 11 and 25), and the control draw held the same six other
survivors (90, 97, 99, 100, 104, 108) and two mutants proved equivalent (103, 107). Where 93
was set aside, the mutant drawn in its place, 112 (``job_dispatcher``, ``pixel_done`` stuck at
0 as the condition that moves ``kept_line`` in the in-flight list), was caught by
``corner_cases``.
Each run took about 22 minutes, of which the mutants 656 s (run 1), 638 s (run 2), 856 s and
864 s (runs 3 and 4).

The analyses' logs (``mutants/proofs/spread93.log``) show a different problem in each run for
the same mutant, so their length is not the same from run to run. In run
swe_mapper-signoff-12 the whole sign-off ran its checks side by side (18,235 s of checks in a
step of 2,235 s) and a CI dry run shared the machine.

The partition's draw over all modules meets its bar of 26 of 30 in the same way, with one
survivor set aside (mutant 12). Its check with ``patience = 3`` (``signoff run
signoff/swe_correlator.toml --only lock,design,bench,mutants,coverage``, commit 4627022, beside
no other run) gave the verdicts of run swe_mapper-signoff-12: mutant 12 set aside, 26 of 30 and
15 of 20, the same nine survivors, mutants 755 s.

Decision
--------

The pending row ``swe_mapper:mutants:control`` is removed, since the sign-off's check meets the
bar once its analysis finishes, and the top's configuration takes ``patience = 3``, under which
the analysis finished in both runs, with two runs sharing the machine. The partition's
configuration takes the same setting. The bar still rests on
that analysis by one mutant: a run in which it does not finish on mutant 93 counts 13 of 20
and fails the mutants check. No test, design or draw was changed.
