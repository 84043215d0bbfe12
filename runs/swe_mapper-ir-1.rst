Static IR drop at the clock trunk's hub
=======================================

Release 1.2's top dropped 0.119% at worst (run swe_mapper-signoff-5). Release 1.3's base drops
0.261% (3.12 mV on VDD at ``clk_pad_1324401``, 2817 / 650 um) and 0.169% on VSS (at
``clk_gates_E``), run swe_mapper-signoff-6, against a target of 1.5% that both meet. Release 1.3
is to keep release 1.2's figure.

Cause
-----

The sign-off's ``ir`` check feeds the grid over its TopMetal2 pins and loads each cell with its
power in the workload. The worst points lie along one row pair of channel B at the hub of the
clock trunk, where the detailed placer put the drivers that ``clock_trunk.tcl`` asks for at the
centre of the channel: the channel's middle band is a placement keep-out for its wires, so the
legalizer moved the hub's ten drive-16 drivers to the band's edges. Seven of them, four taps of
the centre column and the three gate feeds, landed in the rows at 646.38 (N) and 650.16 um (FS),
which share the VDD rail at 650.16 um, with their balance pads beside them; the hub, the express
repeater and tap C_A in the row at 563.22 um below the band. Within 40 um of the worst point the
run's power file holds 428 uW, of which five of those drivers carry about 300 uW; the neighbouring rows at 658 and 665 um
dropped 0.3 mV only. The drop is the Metal1 rail's, between TopMetal1 straps 75.6 um apart. The
W node (1.75 mV), the express run's east end (1.61 mV) and the root (1.50 mV) show the same
on a smaller scale.

Layouts
-------

Layout 1, taps moved toward their regions: each tap and gate feed stood up to 80 um from its
node toward the middle of its sinks. The drop fell to 0.175%, and the top missed setup by
0.237 ns before the fix stage, because the taps' longer input wires came late; it was not
carried further.

Layout 2, driver stacks: each node's drivers stand one above another, one to each row of
orientation N, two rows apart, so that no two share a VDD or a VSS rail; each stands fixed, the
legalizer moves the logic out of its way, and a window is opened in the channel's middle keep-out
around each stack for the balance's pads. The hub's ten drivers filled 578.34 to 650.16 um, the
other nodes four each; the balance needed 102 pads. The drop fell to 0.137% on VDD (1.64 mV at
``clk_gates_hub``, the top slot of the hub's stack, in the row at the keep-out's upper edge) and
0.080% on VSS. This layout also carried the kept budget views of record swe_mapper-budgets-3
(layout B), and it missed setup by 0.556 ns after the fix stage and failed the budget check, for
causes there that have nothing to do with the stacks.

Layout 3, stacks of five in two columns: as layout 2, with at most five drivers to a column and
a second column 37.8 um east, half a strap pitch, so that the hub's stack stays clear of the
rows at the keep-out's edges; plain budget views. The hub's ten drivers filled 593.46 to 627.48 um in
two columns, the balance needed 109 pads, and the drop fell to 0.122% on VDD (1.46 mV) and 0.096%
on VSS. The worst VDD point is no longer at the trunk: it is a logic cell, ``_23331_`` at
3225 / 559 um in column C's channel B; on VSS it is ``clk_gates_W`` at the hub (1.15 mV). This
layout also joined the top's spare cells' supply pins at their creation (a development state
before commit bb3932c kept that to the partition), which changes the top's routed result; after the routed repair its setup was +0.006 ns on the flow's extraction,
and the fix stage, which sized up 73 cells on paths under its margin, left -0.417 ns (-0.457 ns
in all).

Result
------

The stacks take the trunk off the worst points: 0.261% with the trunk as in run
swe_mapper-signoff-6, 0.137% with one column at the hub, 0.122% with two, where the worst point
is a logic cell. None of the three layouts reached release 1.2's 0.119%, and none closed its
timing, so release 1.3 keeps run swe_mapper-signoff-6's trunk and the drop stays listed in
``signoff/pending``. Layout 3's stacks are the start for the next layout of the top, with the
timing of its fix stage looked at first.

Figures: development builds of ``make top-fix`` in this release's working tree; the drop from
``signoff run signoff/swe_mapper.toml --only ir`` on the fixed database of each.
