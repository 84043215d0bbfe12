Confidence threshold ECO on release 1.3's base
==============================================

Release 1.3 applies release 1.2's ECO again, by the same script (``eco/confidence_threshold/eco.tcl``)
and patches, to the new top of ``make top-fix``. Its goals stand: no base cell moved, at most
294 cells added, at most 800 nets routed again. These are the development layouts, each built
with ``make eco-layout ECO_FROM=`` on the same base, and timed on an OpenROAD extraction of the
ECO'd DEF at the slow corner.

Layout 1: the script as it was
------------------------------

The patch finder stopped: the base's netlist holds the spare flip-flops, which no synthesis of
the RTL has, and it refused a netlist that lacks registers of the base. It now leaves the spare
cells (``spare_*``) out of that comparison. The patch is then 142 cells, 8 of them registers,
against release 1.2's 139 and 8, because the base was synthesized with the new partition
views. Placed and routed by the script, it missed setup by 2.27 ns::

    eco: 142 cells, 8 registers, 26 endpoints in the patch
    eco: 150 cells added, 26 register inputs moved
    u_ctrl.acc_addr[0] (ctrl_clk) to u_regs.conf_min[1]/D, max delay 7.5 ns: -2.269 ns

The script puts the new registers beside ``u_regress.confidence``, at the end of the path with
the least time. In release 1.1's base those registers stood in the west port column beside the
register file (x = 1516 um); in the new base they stand in the regression's slot (x = 2813 um),
1.3 mm from the register file's write decode. The patch's write path then runs through
drive-1 gates (``nor3_1`` into 89 fF, ``a22oi_1`` into 167 fF) with slews up to 1.8 ns.

Layout 2: registers beside the register file
--------------------------------------------

Anchored beside ``u_regs.acc_rdata`` instead, the write path became short and the compare
long: ten drive-1 gates from ``u_regress.confidence`` to ``u_regress.out_data`` missed by
5.08 ns. The anchor went back to the confidence registers.

Layouts 3 to 6: a setup repair of the patch
-------------------------------------------

``eco_repair.tcl`` follows the script: every base cell is dont_touch and, around detailed
placement, locked, so only the patch's cells and what the repair adds may change. The router's
repair alone took the layout to -0.099 ns with 9 buffers and 24 resized cells, and a second
round with a 0.15 ns margin added 98 buffers, which would have put the cells added at about 340,
over the goal; a single round with a 0.05 ns margin added 103. In few-cell steps, with cell
moves off, it stopped at -0.098 ns, on an ``a22oi_1`` that has no larger drive and drives 180 fF
across 1 mm. The last form adds, after the router's few-cell repair, a step of its own: every
patch cell on a path under 0.05 ns is sized up where the library has a larger drive, and a
buffer is put after it on a wire that reaches over 300 um where it has none::

    eco repair: after the patch, setup -2.265 ns (-33.195 ns total), hold 0.091 ns
    eco repair: 4 patch cells upsized and 13 long wires buffered on paths under 0.05 ns
    eco repair: round 1, setup 0.066 ns (0.000 ns total), hold 0.092 ns

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (ns), flow's extraction
     - Cells added
   * - 1, the script alone
     - -2.269
     - 241 (150 and 91 buffers off the base's nets)
   * - 2, registers beside the register file
     - -5.081
     - --
   * - 3, router's repair, two rounds at 0.15 ns
     - +0.182
     - about 340
   * - 5, router's repair in few-cell steps
     - -0.098
     - 250
   * - 6, as 5 with the patch sized up and long wires buffered
     - +0.096
     - 263

The ECO's own sign-off of layout 6, in development, passed its frozen check with the 95
removed gates and the 8 new clock sinks as exceptions. Run swe_mapper-signoff-6 gives its
figures from a clean checkout.
