Release 1.3 candidate: make signoff with the ECO's held route
============================================================

Run swe_mapper-signoff-7 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a fresh clone
of commit 1be3bb9, with ``build/`` linked to an empty folder. It differs from run
swe_mapper-signoff-6 in the ECO's route, which held every other net's wire (record
swe_mapper_confidence_threshold-eco-3), in the partition's spares joined to the grid at their
creation, and in the scan check's fault run in CI. The partition's and the base top's final DEF
equal run swe_mapper-signoff-6's byte for byte.

It ran 30 steps; 29 passed and the ECO's sign-off failed::

    == partition-layout: PASS in 126 s
    == partition-signoff: PASS in 996 s
    == top-layout: PASS in 855 s
    == top-signoff: PASS
    ...
    == eco-layout: PASS in 102 s
    == eco-signoff: FAIL in 1314 s
    ...
    == eco-flat-timing: PASS in 47 s

The ECO's sign-off::

    figures: ... power_mw=122.44 ... setup_slack_ns=0.1262 hold_slack_ns=0.094515 ...
    FAIL  electrical   11 of 19 items passed, 200 s
        fail slew/func/slow_1p08V_125C: 31 pins over; worst eco_conf_17/A1 2.827 ns (at most 2.507), ...
        fail capacitance/func/slow_1p08V_125C: 8 pins over; worst u_regs.conf_min[1]$_DFFE_PP0P_/Q 440.2 fF (at most 300), ...
        fail pending/*: nothing fails under the pending row swe_mapper_confidence_threshold:goals: remove the row
    SIGNOFF FAIL swe_mapper_confidence_threshold (not signed off): 29 passed; failed: electrical, goals

Its goals were met: ``nets_rerouted`` 716 (at most 800), ``cells_added`` 275 (at most 294),
``cells_moved`` 0; the goals check failed only because the pending row of the goal was still
there. The electrical misses are the patch's own: the eight new ``conf_min`` registers drive the
register file's read-back 1.3 mm away, and the held route took those nets round the base's wires
to 440 fF against the 300 fF limit, with slews up to 2.83 ns at their loads. Run
swe_mapper-signoff-6's route had kept them under the limit.

The fix that followed (commit 25f9ed5): the ECO's repair gives a new register's loads over 300 um
away a buffer of their own midway, and keeps the base cells locked from the first edit of each
round, because such a buffer is legalized as it is put in and, in the first trial, pushed a base
cell 0.96 um (``cells_moved`` 1). On this run's base: electrical and frozen pass,
``cells_moved`` 0, ``cells_added`` 261, ``nets_rerouted`` 699 (``signoff run ... --only
electrical,frozen,goals`` on a development build).

The other checks of the ECO'd top passed: equivalence and its fault run, views within their
tolerance, scan flush, antenna (no marker), level skew (the top's registers within 0.136 ns,
latest register 2.557 ns), flat timing (setup +0.127 ns, hold +0.095 ns flat), budgets (least
margin 0.278 ns at ``u_corr0/rd_req_bank[2]``, against 0.317 ns in run swe_mapper-signoff-6's ECO).
``signoff run --release`` passed on the partition (29 passed) and the base top (31 passed).
