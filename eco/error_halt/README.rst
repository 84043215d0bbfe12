Halt on error ECO
=================

Release 1.4 adds ``CTRL`` bit 1, ``halt_on_error`` (interface document, Halt on error), and
sets the ``ID`` version to 0x03. The change is made in the metal layers alone, on release
1.3's released top (the confidence threshold ECO's final database), from the spare cells that
it carries: no cell is added, removed, moved or resized, and the partition is not changed.
Release 1.3's RTL, scripts and ECO stay as they are, so ``make`` still rebuilds release 1.3's
ECO'd top, byte for byte (``make signoff``, step ``release13-same``).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``
     - ``reg_file`` (the register, the ``run`` term, the read-back of ``CTRL``, the ``ID``
       version) and the top's wiring of ``run`` to the writer and the dispatcher
   * - ``model.patch``
     - The reference model with the halt, at the level at which it models ``enable``
   * - ``bench.patch``
     - The testbench's register checks and the ``error_halt`` run, with its generated case
   * - ``design.json``
     - The patched design as the ECO's sign-off reads it, from the copy in
       ``build/eco/error_halt/src``
   * - ``patch.txt``
     - The change in the spare cells' types, against release 1.3's released netlist
   * - ``eco.tcl``
     - The layout script that wires the spares and routes the changed nets

The three patches are applied after release 1.2's, in the order RTL, model, bench.

How the ECO is built
--------------------

``make eco-layout ECO_NAME=error_halt`` runs these steps after the confidence threshold ECO
(``ECO_FROM=`` takes the databases in ``build/`` as they are):

1. The six patches are applied in order to a copy of the frozen sources, and the patched top
   is synthesized as the frozen one is. Its netlist is the ECO sign-off's ``files.synth``,
   which the equivalence checks hold the ECO'd netlist to.
2. ``scripts/eco_spare_patch.py`` reads ``patch.txt`` and release 1.3's final netlist. Each
   ``find`` line names a function of registers (the write of ``CTRL``, the read of ``CTRL`` and
   of ``ID``, a performed access) that a net of the database already carries; the script
   finds it by random values and proves it with a SAT solver. Every gate of the patch is one
   of the spares' types. The script then applies the patch to the released netlist and
   compares every endpoint behind a changed pin, 682 of them, with the patched synthesis on
   random values of the stop points, and fails on any that differs
   (``make eco-spare-patch-fault`` shows it failing on a damaged patch).
3. ``eco.tcl`` reads release 1.3's final database, gives each gate of the patch a free spare
   of its type (below), moves the spares' inputs from their tie cells to the patch's nets,
   moves the changed register and gate inputs, joins the register to the reset tree and to
   scan chain 9, and routes the changed nets again on Metal2 to Metal4 with every other net's
   wire held, as release 1.2's ECO does (``eco/confidence_threshold/held_route.tcl``). Fill
   and cells stay where they are.
4. The flow writes the final report, DEF, netlist and GDS of the ``error_halt`` variant,
   which ``build/eco/error_halt/final`` holds.

The change
----------

The writer and the dispatcher read ``enable`` through one inverter of the database
(``rebuffer9716``), whose net runs 1 mm east on Metal5. That net must keep its wire and its
pins, so the change does not touch it: the inverter's input moves from the ``enable`` register
to the new ``run`` term, and the inverted net then carries ``~run`` to every load. Three of its
loads must still see ``enable``, and are mended where they lead:

- the hold term of the ``enable`` register itself, whose other input now selects the written
  value or ``~enable``,
- the read-back of ``CTRL`` bit 0, where ``enable & halted`` is added back at the register's
  input,
- the scan chain, whose next flip-flop now takes ``enable`` from the register.

``CTRL`` bit 1 and the ``ID`` version join the read path of ``acc_rdata`` in its last gate,
since that path from the control port's address is the longest into the register file.

How the spares were chosen
--------------------------

Each gate takes the free spare of its type nearest its loads, as the change asks. The gates
that read the register file's own registers take the spare nearest the drivers of their
inputs instead (``near=inputs``), so that the patch stands by the register file and one
spare inverter drives the wire to the database's inverter. The gates take their spares in the
order of ``patch.txt``, the critical path first. A spare is passed over when the wire of a
net that reaches Metal5 or above covers one of its pins, or when its tie cell's net reaches
those layers, since neither net may change.

The first layouts took the spare nearest each gate's loads throughout. The gates of the
``run`` term then stood by the writer, 1 mm from the four ``ERRORS`` registers and the new
register, whose drive-1 outputs carried that distance, and setup failed by 0.297 ns (record
swe_mapper_error_halt-eco-1, which gives each layout that decided the choice).

Every spare that the patch takes stands in one of five groups by the register file
(``x5y3``, ``x6y3``, ``x6y4``, ``x7y3``, ``x7y4``). The 18 spares lie 2 to 241 um from the
mean of their loads or drivers, about 1,300 um in all. Each net of the patch runs about that
far from its driver to its loads, and each net of the database that the patch reads gains a
branch of 20 to 120 um to its spare, so the change was to add about 3 mm of wire. The 53 nets
routed again hold 2,350 um of wire in release 1.3 and 5,606 um in release 1.4 (Metal2 1,385,
Metal3 2,878, Metal4 1,343 um), 3,256 um more, and none reaches Metal5.

.. list-table:: Spares used
   :header-rows: 1

   * - Signal
     - Spare
     - Cell
     - From its loads or drivers (um)
   * - ``errors_low_01``
     - ``spare_x6y3_nor2_0``
     - ``sg13g2_nor2_1``
     - 34.3
   * - ``errors_low_23``
     - ``spare_x6y3_nor2_1``
     - ``sg13g2_nor2_1``
     - 57.4
   * - ``any_error``
     - ``spare_x6y3_nand2_1``
     - ``sg13g2_nand2_1``
     - 7.4
   * - ``halted_n``
     - ``spare_x6y3_nand2_0``
     - ``sg13g2_nand2_1``
     - 28.1
   * - ``run_n``
     - ``spare_x5y3_nand2_1``
     - ``sg13g2_nand2_1``
     - 118.7
   * - ``run``
     - ``spare_x5y3_inv_0``
     - ``sg13g2_inv_2``
     - 69.5
   * - ``halt`` (``halt_on_error``)
     - ``spare_x6y4_sdfrbpq_0``
     - ``sg13g2_sdfrbpq_1``
     - 170.0
   * - ``enable_n``
     - ``spare_x5y3_inv_1``
     - ``sg13g2_inv_2``
     - 69.3
   * - ``halt_next``
     - ``spare_x6y3_mux2_0``
     - ``sg13g2_mux2_1``
     - 30.2
   * - ``enable_hold``
     - ``spare_x5y3_mux2_0``
     - ``sg13g2_mux2_1``
     - 35.2
   * - ``rdata1_next``
     - ``spare_x6y3_o21ai_0``
     - ``sg13g2_o21ai_1``
     - 54.7
   * - ``rdata0_next``
     - ``spare_x5y3_o21ai_0``
     - ``sg13g2_o21ai_1``
     - 35.3
   * - ``ctrl_read_n``
     - ``spare_x5y3_nand2_0``
     - ``sg13g2_nand2_1``
     - 62.2
   * - ``halt_n``
     - ``spare_x6y3_inv_0``
     - ``sg13g2_inv_2``
     - 4.5
   * - ``enable_halted_n``
     - ``spare_x7y4_nand2_1``
     - ``sg13g2_nand2_1``
     - 232.7
   * - ``halted``
     - ``spare_x7y4_inv_0``
     - ``sg13g2_inv_2``
     - 37.4
   * - ``rdata8_next``
     - ``spare_x7y3_inv_0``
     - ``sg13g2_inv_2``
     - 241.3
   * - ``rdata8_next_n``
     - ``spare_x7y3_a22oi_0``
     - ``sg13g2_a22oi_1``
     - 2.4

Two gates of release 1.2's ECO that fed ``acc_rdata[0]`` and ``acc_rdata[1]`` drive nothing
now; their inputs are tied to the nearest spare tie-low cells (``spare_x5y3_tielo_1`` and
``spare_x6y3_tielo_1``), so that they load no path. The inverter that fed the scan data of
``u_regs.energy_min[3]`` drives nothing either, and stays on the inverted ``enable`` net, which
may not change. The register's reset joins a branch of 8 sinks 92 um away, its scan enable a
branch of the scan-enable tree, and it joins chain 9 ahead of ``u_regs.stall_count[26]``.

Scan
----

The register joins a chain, as release 1.2's ``CONF_MIN`` registers do, so that the test
program reaches it and the gates that it drives. Chain 9 grows from 1,938 to 1,939
flip-flops (integration notes, Scan). ``make eco-scan-flush ECO_NAME=error_halt`` traces the
chains with the ECO's record, so that a spare flip-flop that the record names as used must be
on a chain, and every other spare flip-flop still on none.

Verification
------------

The bench runs ``registers`` and ``error_halt`` in one entry, since the sign-off takes at most
twelve runs and release 1.3 uses all twelve. ``error_halt`` halts on each of the four errors
at a map's first beat and in mid-map, goes on after the clear with the next map checked to its
last pixel against the model, sweeps a clear against a new error and a write of ``CTRL``
against a recorded error over 40 one-cycle offsets, clears ``halt_on_error`` and ``enable``
while halted, and resets the core while halted with an access in the first cycle after it.

In the ECO's sign-off, coverage is 100% of lines and branches, and the mutant check passes
with 29 of 30 mutants killed and 15 of 20 in control logic. The mutant draw reaches none of the
changed lines (the ``run`` term, the ``halt_on_error`` register, its read-back, the ``ID``
version and the wiring of ``run``). Nine faults of those lines were made by hand on a copy:
eight fail the bench, and one does not. A dispatcher that halts one cycle late passes, because
the dispatcher's edges lie inside the block, where the bench does not reach; the bench checks
only what follows at the ports (at most 17 pixels sent after a halt, then none). That miss is
listed in the README.

Its sign-off
------------

``signoff/swe_mapper_error_halt.toml`` includes the same locked limits as the top and judges
the patched design: the bench runs release 1.3's runs with ``registers`` and ``error_halt``
in one entry (the sign-off takes at most twelve), and the equivalence check holds the ECO'd
netlist to the patched synthesis. Its ``[frozen]`` table starts from release 1.3's final DEF
and keeps the ports, pins, pin order, outline, placement, base layers and clock tree, and
Metal5, TopMetal1 and TopMetal2 with the vias between them. Its goals, set before the first
layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
   * - ``nets_rerouted``
     - at most 100

In run swe_mapper-signoff-9 the ECO's sign-off passed whole: setup +0.070 ns and hold
+0.094 ns (release 1.3: +0.126 and +0.095 ns), the electrical limits in both modes and at every
corner, ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0,
``nets_rerouted`` 53, frozen 12 of 12, DRC and LVS clean, and IR drop 0.260% as in release 1.3.
The worst setup path is release 1.2's read-back from the control port's address into
``acc_rdata[1]``, on which the new term is the last gate; the ``run`` term's worst path, from
``ERRORS`` to the dispatcher, has 0.160 ns. The masks that differ from release 1.3's are Metal2,
Metal3, Metal4, Via1, Via2 and Via3.
