Confidence threshold ECO: from the first route to a clean sign-off
=================================================================

Run swe_mapper_confidence_threshold-eco-1 is the series of ECO layouts on release 1.1's final
database (commit 6232aaf's ``make top-fix``, unchanged), built with ``make eco-layout
ECO_FROM=`` in one build folder while the ECO script was written, before commit fa9cfbf. Each
ran the whole script, from the patch to detailed routing and fill, in three to five minutes;
the detailed router reroutes only the touched nets, in about 5 seconds. Each result was judged
with the sign-off's ``--only`` groups of the ECO's configuration. The ECO's goals on the frozen
figures were set after the first two layouts, once the frozen figures of layout 1 had been
seen, from the patch's count and the touched nets; they should have been set before the first
ECO run. Layouts 3 to 6 were judged against them.

The patch did not change through the series: the cone script finds 26 register inputs that
differ (``u_regress.out_data[31:16]``, ``u_regs.acc_rdata[9:0]``) and the eight new
``u_regs.conf_min`` registers, and reads 109 nets of the database that a SAT proof shows equal
to nets of the cones, so it adds 139 gates where copying the cones whole would add 252. The
89 gates that fed the moved inputs drive nothing afterwards and are removed.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - 1
     - new cells at the mean of every cell on their nets, registers beside the register file,
       all fill cells taken out and placed again
     - flow timing -2.009 ns at ``u_regress.out_data[25]``; frozen: 147 added, 89 removed, 0
       moved, 595 nets rerouted
   * - 2
     - registers beside ``u_regress.confidence``, new cells at the mean of their inputs'
       drivers and their outputs' loads, clock, reset and scan enable from the nearest branch,
       fill taken out only around the new cells
     - sign-off setup -0.840 ns (``conf_min[2]`` to ``out_data[25]``, 21 endpoints); fanout 16
       on nets that the patch reads, slew 2.56 ns at ``eco_conf_67/B``
   * - 3
     - a buffer beside the driver takes the patch's pins off each net with under 1.0 ns of
       slack or over the fanout limit of 8; clock and reset branches kept under 8 sinks
     - sign-off setup +0.050 ns, hold +0.035 ns; fanout 10 and 9 left, slew 3.35 ns at
       ``eco_conf_67/B`` and ``_26571_/B1``; frozen: 173 added, 640 rerouted
   * - 4, 5
     - the same buffer also where the patch's pins lie over 150 um from the driver (buf_4); a
       mean that falls on a macro goes to its edge
     - slew met; fanout 9 left at ``rebuffer13966/Y``; frozen: 204 added, 641 rerouted
   * - 6
     - where the groups of eight and the net's own loads still exceed the limit, one buffer
       takes all the patch's pins first
     - every group of the sign-off but the function group passes, drc and lvs among them

Layout 1: the compare across the die
------------------------------------

The new registers sat with the register file at y = 700 to 770 um, the confidence registers and
``out_data`` at the south edge, 600 um away. Each gate of the compare chain took the mean of
every cell on its nets, so the chain zigzagged between the two, each stage driving 0.07 pF::

     5    0.047    0.307    0.544    3.543 ^ u_regress.confidence[1]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     1    0.080    1.610    1.405    7.148 ^ eco_conf_102/Y (sg13g2_a221oi_1)
     1    0.074    1.487    1.331    9.556 ^ eco_conf_106/Y (sg13g2_a221oi_1)
                                    11.792   data arrival time
                                    -2.009   slack (VIOLATED)

The path with least time ends at ``out_data``, and the register write and read-back have a
whole cycle, so the registers went beside the confidence registers, and a gate's place now
follows the drivers of its inputs and the loads of its outputs, not every cell on its nets.

Layout 2: the nets that the patch reads
---------------------------------------

The compare came within 0.11 ns on the flow's timing but missed by 0.840 ns at sign-off,
where ``conf_min[2]`` drove 0.188 pF to both the compare and the read-back 600 um north. Two
other faults came from reading the database's nets: a dispatcher path lost 0.22 ns where the
patch loaded ``u_dispatch.dispatch_state[1]``'s buffer (0.151 ns of slack before the edit),
and ten nets rose past the fanout limit, to 16. The buffers of layout 3 fixed all three: 57 of
them, each beside the driver of a net that the patch reads, take the patch's pins off it.

Layouts 3 to 6: slew and fanout
-------------------------------

``eco_conf_67`` reads the status logic at x = 2785 um and the read-back at x = 1535 um. Its
mean fell on SRAM bank 6, and the legalizer moved it 492 um, so the status net ran 1 mm to it
and its own far load slewed at 3.35 ns. Buffering every net whose new pins lie over 150 um
from the driver met the slew limit; the legalizer still moves that gate 507 um, since the
channels beside bank 6 hold the fenced port data registers. The last fanout miss was a net
with 7 loads of its own and 9 of the patch: two groups made 9, so a single buffer now takes
all nine first.

Layout 6 against release 1.1, from the sign-off (``--only lock,logic,timing,layout,decks``)::

    PASS  frozen       9 of 9 items passed, 133 s
    PASS  slack        45 of 45 items passed, 67 s
    PASS  electrical   19 of 19 items passed, 65 s
    PASS  drc          3 of 3 items passed, 1100 s
    PASS  lvs          11 of 11 items passed, 441 s
    figures: ... cells_added=205 cells_removed=89 cells_resized=0 cells_moved=0 nets_rerouted=635 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Layout 6
   * - Setup, slow corner (ns)
     - +0.050
     - +0.050
   * - Hold, fast corner (ns)
     - +0.035
     - +0.035
   * - Cells added, removed, resized, moved
     - --
     - 205, 89, 0, 0
   * - Nets rerouted
     - --
     - 635

The goals check failed in that run only because ``--only`` left the bench out, whose figure
the throughput goal reads. The function group ran apart (``--only
lock,design,bench,coverage,mutants``): all twelve bench runs pass, coverage is 100% of lines and
branches, and the mutants are caught 29 of 30 and 14 of 20, with release 1.1's survivors. Layout
6 was also checked with the project's scan flush (chain 8 now 1,946 flops), TopMetal2, clock
slew, skew between levels, views and flat timing with the budget check, all passing, and with
the equivalence tool, which proves the ECO'd netlist equal to the patched synthesis register by
register.
A second ECO run from the same inputs gave the same DEF byte for byte.
