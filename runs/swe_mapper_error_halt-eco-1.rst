Halt on error ECO: spares, kept layers and timing
==================================================

These layouts built release 1.4's halt on error from the spares of release 1.3's released top
(the confidence threshold ECO's final database of run swe_mapper-signoff-8, rebuilt in a
development build of the same commit), each with ``make eco-layout-error_halt ECO_NAME=error_halt``
and then the flow's final report. Setup is at the slow corner on the flow's extraction of the
final DEF (``stage timing``), which equalled the sign-off's in release 1.3 (record
swe_mapper-correlation-1); the layouts marked so were signed off with the ECO's configuration.

The first logic
---------------

The first patch moved the four loads of the inverted ``enable`` net (``net9713``, driven by
``rebuffer9716``) that feed the writer and the dispatcher onto a new ``~run`` net, and left the
enable register's hold term, the read-back and the scan chain on it.

Layout 1 gave each gate the free spare nearest its loads, as the change asks. The ``run`` term's
gates then stood by the writer, 1 mm east of the register file, and the four ``ERRORS``
registers drove that distance from drive-1 outputs::

    4    0.191    0.987    1.048    3.615 v u_regs.errors[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
    1    0.029    0.619    0.821    4.509 ^ spare_x9y4_o21ai_0/Y (sg13g2_o21ai_1)
    ...
                                   -0.297   slack (VIOLATED)

Layout 2 took the spare nearest the drivers of each gate's inputs instead, so that one spare
inverter drove the 1 mm wire, and cut a gate of release 1.2's ECO that the patch left driving
nothing off its input net. Setup was +0.127 ns, as release 1.3's. Its sign-off failed on two
items::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst eco_conf_isolate_1828176/X 10 (at most 8)
    fail layer/Metal5: 6 changes: eco_conf_isolate_net_1727646 (Via4_YX gone from 1534.08 860.58), ...

Every net that the route touches loses its wire and is routed again on Metal2 to Metal4, so six
nets with wire on Metal5 lost it: ``net9713``, whose loads moved, a net that the patch read, and
four nets that the held route leaves free because their Metal1 or Metal2 wire lies beside a
used spare. The mask list would then have held Metal5 and Via4.

Keeping Metal5
--------------

The layout script now fails when the patch touches a net with wire on Metal5 or above, passes
over a spare whose pins lie under such a net's lower-layer wire or whose tie cell's net reaches
those layers, and holds such nets even beside a used spare. The patch script picks, of the nets
proved equal to a function, the least loaded one, and counts every net's fanout with the patch.

Layouts 3 to 6 left ``net9713`` alone and joined the halt to the other input of each of its four
gates, as ``NOR(~enable, x | halted)``. That puts one more gate between the halt and the writer,
at the far end of the 1 mm wire, and setup failed: -0.447 ns, -0.313 ns with the far gate a
NAND fed by ``~halted``, -0.514 ns with a spare buffer repeating the wire halfway (the buffer's
own delay outweighed the sharper edge), and -0.279 ns with the register placed by its loads.

Layout 7 moved the input of ``rebuffer9716`` itself from the enable register to the new ``run``
term. The inverted net keeps its pins and wire and carries ``~run`` to every load, and the three
loads that must still see ``enable`` are mended where they lead: the enable register's hold term
takes ``write ? ~wdata0 : ~enable`` on its other input, the read-back of ``CTRL`` bit 0 adds
``enable & halted`` back at ``acc_rdata[0]``, and the next flip-flop of the scan chain takes
``enable`` from the register itself. The drive-4 inverter of the database drives the 1 mm wire
again. With ``run`` built as a NOR of ``~enable`` and ``halted``: -0.652 ns, as the ``o21ai`` spares
by the register file ran out and ``rdata1_next`` took one 184 um away.

Timing of the spare chain
-------------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - ``run`` term
     - Setup (ns)
     - Worst path
   * - 7
     - ``o21ai``, ``nand2``, ``nor2``
     - -0.652
     - ``acc_addr[0]`` to ``acc_rdata[1]``, the ``o21ai`` 184 um away
   * - 8
     - ``nor2``, ``nand2``, then an ``a22oi`` that the register meets last
     - +0.013
     - ``errors[0]`` to ``tag_map_first``, the ``a22oi`` driving 0.038 pF
   * - 9
     - as 8, with the ``a22oi``'s second load moved off
     - -0.065
     - the same, the ``a22oi`` 68 um from ``rebuffer9716``
   * - 10
     - ``nor2``, ``nand2``, ``nand2``, ``nand2`` and a spare inverter beside ``rebuffer9716``; spares taken in the patch's order, critical path first
     - +0.070
     - ``acc_addr[0]`` to ``acc_rdata[1]``, a path of release 1.2's read-back

Layout 10 is the one in ``eco/error_halt/patch.txt``. Its development sign-off, with the ECO's
configuration, passed every check but the run record (no row of it yet in ``runs/signoff.csv``),
after one more fix: the register's reset had joined a branch of 8 sinks (fanout 9 at
``rebuffer24132``), so a reset branch must now have room under the limit. Setup +0.070 ns,
hold +0.094 ns, ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0,
``nets_rerouted`` 53, frozen 12 of 12, DRC and LVS clean.

Not checked
-----------

The layouts were compared by setup alone; hold, the electrical limits and the goals were
signed off only on layouts 2 and 10. Layouts 3 to 9 were not signed off. The spare choice is
greedy in the patch's order and was not searched further once setup passed.
