The top's control mutants on a machine without other load
=========================================================

Run swe_mapper-signoff-12 (release 1.7) counted 13 of the top's 20 control mutants as caught,
against a bar of 14, with mutant 93 among the survivors. Mutant 93 is the divider's check
cycle (``corr_divider``, ``check`` stuck at 0 in ``!check``, in ``u_corr2``), which changes no
output (verification plan, Mutants).

Run
---

At commit 36a54c8 (release 1.7's RTL and bench, the pending row of the control mutants still
in), on the machine with no other job running (load average 0.08 at the start)::

    signoff run signoff/swe_mapper.toml --only lock,design,bench,mutants,coverage --out <folder>

The run took 22 minutes: bench 312 s (its runs 122 s), coverage 336 s, mutants 656 s.

Result
------

::

    FAIL  mutants      2 of 3 items passed, 656 s
            fail pending/control: nothing fails under the pending row swe_mapper:mutants:control: remove the row
            note: control: set aside by rule, without proof, and redrawn: 93. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

The sign-off command's analysis of what a survivor changes finished on mutant 93 and set it
aside, and the redrawn mutant 110 (``corr_peak_search``, ``state == FINISH`` stuck at 1 as the
condition that loads ``peak_lag``) was caught by ``ready_random,seed=1``. The draw of 20 then
has 14 caught, 2 proved equivalent and 6 survivors (90, 97, 99, 100, 104, 108), which meets
the bar of 14. The draw over all modules is unchanged: 28 of 30, survivors 11 and 25. The
mutants file counts 28 and 2 in the draw over all modules and 14, 2, 1 and 6 in control.

In run swe_mapper-signoff-12 the same mutant stayed a survivor. There the whole sign-off ran
its checks side by side (18,235 s of checks in a step of 2,235 s) and a CI dry run shared the
machine, and the command states that on a large design this
analysis may not finish, in which case the mutant stays a survivor. The project's CI run of
commit 36a54c8, where the mutants run alone, gave the same verdicts as this run.

Decision
--------

The pending row ``swe_mapper:mutants:control`` is removed, since the sign-off's check meets the
bar when its analysis finishes. The bar rests on that analysis by one mutant: a sign-off run
in which it does not finish on mutant 93 counts 13 of 20 and fails the mutants check. No test,
design or draw was changed.
