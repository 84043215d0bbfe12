Confidence threshold ECO: the route with the base's wires held
==============================================================

In run swe_mapper-signoff-6 the ECO on release 1.3's base routed 802 nets again, against its goal
of at most 800. This record finds where the count comes from and how the route was changed. The
nets are counted with ``scripts/def_net_changes.py`` on the start and ECO'd DEF files: nets whose
wiring differs (of them, those whose connections differ as well, and those with the same
connections, which the router moved), new nets and gone nets. The sign-off's own figure is its
``[frozen]`` check's ``nets_rerouted``.

Where the count comes from
--------------------------

On run swe_mapper-signoff-6's ECO: 469 nets wired anew, 203 of them with other connections and
266 with the same; 263 new nets; 95 gone; ``nets_rerouted`` 802. The 266 are neighbours that
the router moved. The causes were traced on a development build of the top from commit 49b50b1
(see the last section), where the layout script alone gave the same split (468 wired anew, 266
with the same connections, 241 new): of the 241 new nets, 120 span over 300 um and 45 over
800 um, between the register file in the west port column and the confidence registers in the
regression's slot 1.3 mm east, and the router ripped up and rerouted the nets beside them, most
of all in the dense port column (110 of the 266 centred near x = 1500 um). The global router's
incremental pass also rerouted 37 nets around the overflow that the new nets left. On that
build, neither a dont_touch on every other net, nor ``-first_nets`` with all of them, nor
``-allow_congestion`` on the incremental global route changed the count by more than two nets,
and fewer isolation buffers (no reach criterion: 16 instead of 91) left the patch's long wires
on the base's nets and moved more neighbours (568 wired anew after the repair, against 509).

The held route
--------------

``held_route.tcl`` makes every other routed net a special net for the route, with its wire's
shapes as special wires that the router keeps to and keeps clear of, sets its own wire aside,
and gives it back after the route. Layouts on run swe_mapper-signoff-6's base (its
``start.odb``), each through ``eco.tcl`` and ``eco_repair.tcl`` with the settings of
``make eco-layout``; setup after the repair on the flow's extraction, and the spread of the top's
registers on the flow's extraction of the ECO'd database (run swe_mapper-signoff-6's ECO: 0.170
ns on the same measure):

.. list-table::
   :header-rows: 1

   * - Layout
     - Wired anew (same connections)
     - New
     - ``nets_rerouted``
     - Setup (ns)
     - Spread (ns)
   * - Run swe_mapper-signoff-6, no hold
     - 469 (266)
     - 263
     - 802
     - +0.066
     - 0.170
   * - 1: every other net held
     - --
     - --
     - --
     - --
     - --
   * - 2: nets with Metal1 or Metal2 wire over a new cell left free
     - 317 (116)
     - 274
     - 683
     - +0.168
     - 0.218
   * - 3: as 2, a track kept clear beside the clock's Metal3 to Metal5 wires
     - 396 (195)
     - 274
     - --
     - +0.118
     - 0.173
   * - 4: as 2, a track kept clear beside the clock's Metal4 and Metal5 wires
     - 347 (146)
     - 275
     - --
     - +0.106
     - 0.173

Layout 1 stopped in the detailed route: 117 pins of new cells had no access point, shut in by
held wires on Metal1 and Metal2 over them. Layout 2 leaves those nets free (265 to 288 of them
in the three routes). Its ``nets_rerouted`` is from ``signoff run
signoff/swe_mapper_confidence_threshold.toml --only frozen,goals`` on a build through
``make eco-layout``; the other figures are from the layouts alone. In layout 2 the patch's long
wires ran on the tracks beside the clock trunk and gate feeds, and their coupling took the
load of ``clk_gates_W`` from 0.303 to 0.340 pF and bank 2's read registers' clock from 2.479 to
2.563 ns; the top's registers spread over 0.218 ns against the 0.2 ns target. Widening the held
clock shapes by 0.48 um on each side for the route keeps the next track clear: layout 3 did it on
Metal3 to Metal5 and moved 79 more neighbours, layout 4 on the trunk's and the leaves' upper
layers only and moved 30 more. ``make eco-layout`` uses layout 4.

The new registers' far loads
----------------------------

Layout 4 went into run swe_mapper-signoff-7, whose ECO met its goals (``nets_rerouted`` 716,
``cells_added`` 275, ``cells_moved`` 0) but failed the sign-off's electrical check: the eight new
``conf_min`` registers drive the register file's read-back 1.3 mm away, and the held route took
those nets round the base's wires to 440 fF against the 300 fF limit, with slews of up to
2.83 ns at their loads. Upsizing the registers cannot help, since the limit is the sign-off's,
not the cell's. The router's design repair on the patch's nets alone stopped in the detailed
route, a base cell's pin beside its new buffers having no access point. The repair now gives
each new register's loads over 300 um away a buffer of their own midway, once, before the
setup repair. In its first form that buffer, legalized as it was put in, pushed a base cell
0.96 um (``cells_moved`` 1), so the base cells are now locked from the first edit of each round.
On run swe_mapper-signoff-7's base, through ``make eco-layout`` and ``signoff run ... --only
electrical,frozen,goals``: electrical and frozen pass, ``cells_moved`` 0, ``cells_added`` 261,
``nets_rerouted`` 699, setup +0.106 ns after the repair. Run swe_mapper-signoff-8 repeated them
from a clean checkout: SIGNOFF PASS with ``nets_rerouted`` 699, ``cells_added`` 261,
``cells_moved`` 0, setup +0.126 ns and hold +0.095 ns at sign-off, the top's registers within
0.136 ns of each other. The held route leaves the patch's wires closer beside the base's: the
least budget margin of the ECO'd top is 0.278 ns against the base's 0.334 ns (0.317 ns in run
swe_mapper-signoff-6's ECO).

Development figures on another base
-----------------------------------

The first trials ran on a development build of the top from commit 49b50b1, whose layout
differed from run swe_mapper-signoff-6's: no hold 509 wired anew (302 with the same
connections) and 267 new; nets left free within 2 um of a new cell 408 (206) and 278; within
0 um 353 (145) and 278. They set the free zone to the new cells' own outlines.
