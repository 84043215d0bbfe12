Port budget margin on release 1.3's base
========================================

Release 1.2 left at least 0.453 ns of every partition port budget unused (run
swe_mapper-signoff-5, at ``u_corr0/res_data[10]``). Release 1.3's base of run
swe_mapper-signoff-6 leaves 0.334 ns, and its ECO'd top 0.317 ns, both at
``u_corr0/rd_req_bank[2]`` at the functional slow corner. Every port passes; release 1.3 is to
keep the figure. ``make check-budgets`` takes the margin as the flat run's slack at the port less
the partition's own slack there, that is, what the top's side of the path leaves of its share.

The path
--------

Timed on run swe_mapper-signoff-6's flat inputs (the ECO'd top's netlist and sign-off SPEF, the
partition's slow timing view), the port's path runs from ``u_corr0`` (x = 0.37 mm) to the
request queue of crossbar port 0 beside clock tap E_B, 3.3 mm east::

    u_corr0/rd_req_bank[2]          0.098 pF  slew 0.508  arrival 3.398
    rebuffer16806/X  (buf_2)        0.167 pF  slew 0.442   +0.579
    remap25244/Y     (a22oi_1)      0.097 pF  slew 1.297   +1.190
    remap25245/X     (or2_1)        0.260 pF  slew 1.634   +1.495
    _25337_/Y        (o21ai_1)                              +0.285
    u_xbar.g_port[0].u_request.head_data[10]/D              7.243, slack +1.974

Two drive-1 gates drive long wires with slews of 1.3 and 1.6 ns. The top's repairs time the
partitions with the budget views, in which the port's arc is longer by the partition's own slack
(1.642 ns), so this path has 0.33 ns of slack there, and no repair stage of the top keeps a setup
margin: a path with positive slack is left as it is. The other three banks' request paths of the
same port leave 1.6 to 2.5 ns; this one is the only one whose gates were placed between the far
ends. So the margin is whatever the placement left, and release 1.2's 0.453 ns was no more
designed than this 0.334 ns.

The fix tried: part of each budget kept in hand
-----------------------------------------------

A trial option of ``scripts/budget_view.py`` added a fixed amount to every budgeted port's late
arc, so that the top's repairs would meet their side of each budget with that much in hand (the
option was not kept). With 0.5 ns, two ports
of run swe_mapper-signoff-6 would have been repaired (``u_corr0/rd_req_bank[2]`` at 0.334 and
``u_corr1/rd_req_addr[2]`` at 0.451 ns); every other port left more.

Both layouts below also carried the driver stacks of the clock trunk (record swe_mapper-ir-1,
layout 2), because they were built as one trial; the effects were not separated.

.. list-table::
   :header-rows: 1

   * - Layout
     - Top's timing (sign-off's extraction after the fix stage)
     - Budget check
   * - A: kept budget views in the top's synthesis and layout
     - setup -0.523 ns (-7.03 ns total): synthesis mapped the top anew against the longer arcs,
       and the crossbar's channel selects came out as strings of ``buf_1`` rebuffers
       (``u_xbar.rd_data[60]`` -0.654 ns after the routed repair)
     - not run
   * - B: plain budget views in synthesis (the netlist equal to run swe_mapper-signoff-6's),
       kept views in the layout stages
     - setup -0.556 ns: a repair buffer put beside bank 7 left the antenna diode of
       ``A_DOUT[27]`` on the SRAM's side 300 um away (142.8 fF against 64)
     - FAIL: ``u_corr0/res_valid`` takes 6.443 ns of its 5.0 ns budget, at the functional
       and shift slow corners

Neither layout was carried further, and release 1.3 keeps the base of run swe_mapper-signoff-6
with no margin kept in the views. The margin stays listed in ``signoff/pending`` with its figure
and this cause. What would close it is a setup margin on the port paths alone in the top's
repair stages, on a base that is otherwise unchanged, which a single layout per trial could not
separate from the layout's own scatter in this release.

Figures: development builds of ``make top-fix`` in this release's working tree, timed by
``make flat-timing`` and ``make check-budgets`` (layout B) and by the flow's stage reports.
