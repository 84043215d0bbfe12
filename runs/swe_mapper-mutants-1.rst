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
   * - 5
     - fac2d03 (``patience = 3`` at both levels); clean clone, CI's entry point with an empty
       home, side by side with run 6
     - set aside (proved in 15.4 s)
     - 14 of 20, mutants check passed, and all ten steps of the test command
   * - 6
     - fac2d03's configurations; side by side with run 5
     - survivor (its analysis stopped after 6.6 s with no verdict, on the same problem as in
       run 2)
     - 13 of 20, mutants check failed

The project's CI run of commit 36a54c8 gave run 1's verdicts. Runs 5 and 6 were made after the
decision below and changed it. In every run the draw over all
modules caught 28 of 30 (survivors 11 and 25), and the control draw held the same six other
survivors (90, 97, 99, 100, 104, 108) and two mutants proved equivalent (103, 107). Where 93
was set aside, the mutant drawn in its place, 112 (``job_dispatcher``, ``pixel_done`` stuck at
0 as the condition that moves ``kept_line`` in the in-flight list), was caught by
``corner_cases``.
Each run took about 22 minutes, of which the mutants 656 s (run 1), 638 s (run 2), 856 s and
864 s (runs 3 and 4), 751 s and 732 s (runs 5 and 6).

The analyses' logs (``mutants/proofs/spread93.log``) show a different problem for the same
mutant from run to run: runs 2 and 6 printed the same steps up to their end, the others
another problem that each proved in 15 to 25 s. ``patience`` did not change the command's
processor limit of 22 s on each analysis. In run
swe_mapper-signoff-12 the whole sign-off ran its checks side by side (18,235 s of checks in a
step of 2,235 s) and a CI dry run shared the machine.

The partition's draw over all modules meets its bar of 26 of 30 in the same way, with one
survivor set aside (mutant 12). Its check with ``patience = 3`` (``signoff run
signoff/swe_correlator.toml --only lock,design,bench,mutants,coverage``, commit 4627022, beside
no other run) gave the verdicts of run swe_mapper-signoff-12: mutant 12 set aside, 26 of 30 and
15 of 20, the same nine survivors, mutants 755 s.

Decision
--------

After runs 1 to 4 the pending row ``swe_mapper:mutants:control`` was removed, since the
sign-off's check meets the bar once its analysis finishes, and both configurations took
``patience = 3``, under which runs 3 and 4 set the mutant aside. Run 6 then showed that
``patience`` does not make the analysis finish: the verdict on mutant 93 still depends on the
run, and without it the control bar is missed by one. The bar is therefore met instead with a
better test of the survivors that move cycles at the ports, the port cycle regression (record
swe_mapper-mutants-2), which catches two control survivors, so that the draw passes with or
without mutant 93 set aside. ``patience = 3`` stays, since it gave the analysis time to finish
in four of the five runs made with it. No design or draw was changed.
