Confidence threshold ECO
========================

Release 1.2 adds the register ``CONF_MIN`` (interface document, Registers) and sets the ``ID``
version to 0x02. The change is made on release 1.1's routed top, as a block is changed after
hand-off: the frozen RTL, bench, model, constraints and flow stay as they are, so ``make``
still rebuilds release 1.1's database, and this folder holds everything that the ECO adds.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``
     - ``reg_file`` (the register, its read-back, the ``ID`` version), ``speed_regression``
       (the mask ahead of the output register) and the top's wiring
   * - ``model.patch``
     - The reference model with ``CONF_MIN`` between pixels, and the generator of the new case
   * - ``bench.patch``
     - The testbench's register checks, the ``confidence_threshold`` run, its generated case
       files, and ``+cases=`` for the folder of the patched cases
   * - ``design.json``
     - The patched design as the ECO's sign-off reads it, from the patched copy in
       ``build/eco/confidence_threshold/src``
   * - ``eco.tcl``
     - The layout script that applies the patch to the routed top
   * - ``eco_repair.tcl``
     - The setup repair of the patch's own cells, with every base cell held
   * - ``held_route.tcl``
     - The route of the changed nets with every other net's wire held

The partition is not changed, and every unit that the patch does not touch keeps its cells.

How the ECO is built
--------------------

``make eco-layout`` runs these steps after ``make top-fix`` (``ECO_FROM=`` skips the
dependency and takes the final database in ``build/`` as it is):

1. The three patches are applied in order to a copy of the frozen sources, and the patched
   top is synthesized exactly as the frozen top is.
2. ``scripts/eco_cones.py`` compares every register input, output port and macro pin of the
   patched netlist with release 1.1's final netlist. Inputs whose function differs under
   random values on the registers and ports, or that read a new register, are the patch's
   endpoints: ``u_regress.out_data[31:16]`` and ``u_regs.acc_rdata[9:0]``, with the eight
   ``u_regs.conf_min`` registers. Their cones in the patched netlist are the patch. A net of the
   database whose function a SAT proof shows equal to a net of a cone is read instead of
   rebuilt, so the patch keeps only the logic that is new. No tool computes the patch; the
   equivalence of the ECO'd netlist with the patched synthesis is the proof that it is whole.
3. ``eco.tcl`` reads release 1.1's final database, creates the patch's cells under new names
   (``eco_conf_*``) and the registers under the patched netlist's names, moves each changed
   register input to its new cone, and removes the logic that no longer drives anything. New
   cells are placed at the mean of the cells that drive their inputs and take their outputs,
   the registers beside ``u_regress.confidence``, where the compare is; every other cell is
   locked while the legalizer places them. A buffer beside the driver takes the patch's pins
   off any net that had under 1.0 ns of slack, that the patch's pins would take over the
   fanout limit of 8, or whose new pins lie over 150 um away. Each new register is joined to
   the nearest branch of the clock, reset and scan enable trees that drives the same pin of a
   register of the register file, and the eight are stitched into the nearest ``core_clk``
   chain. The touched nets are routed again incrementally, and fill is placed in the gaps.
   The route holds every other net's wire as it is (``held_route.tcl``): for the route, each
   such net is a special net whose shapes are special wires that the router keeps to and keeps
   clear of, and afterwards its own wire goes back onto it unchanged. Only nets with wire on
   Metal1 or Metal2 over a new cell are left free, since that wire could shut the cell's pins
   in. A clock net's held wires on Metal4 and Metal5 are widened by 0.48 um on each side for
   the route, so that no new wire runs on the track beside them: without that, the patch's long
   wires ran beside the trunk and the bank read registers' leaves came 90 ps later. Without the hold, the router moved about 270 neighbours of the patch's long nets on
   release 1.3's base (record swe_mapper_confidence_threshold-eco-3).
4. ``eco_repair.tcl`` repairs the patch's setup on release 1.3's base, where the confidence
   registers stand 1.3 mm from the register file: every base cell is held, the loads of a
   new register that lie over 300 um away get a buffer of their own midway (the read-back of
   the register file, which the held route otherwise took over the 300 fF limit), the router's
   repair works in few-cell steps, the patch's cells on paths under 0.05 ns are sized up and
   their long wires buffered, and the changed nets are routed again with every other net's
   wire held as in step 3 (records swe_mapper_confidence_threshold-eco-2 and -eco-3).
5. The flow writes the final report, DEF, netlist and GDS of the ``confidence_threshold``
   variant, which ``build/eco/confidence_threshold/final`` holds.

Its sign-off
------------

``signoff/swe_mapper_confidence_threshold.toml`` includes the same locked limits as the top,
times the partitions by their release 1.1 views, and judges the patched design: the bench runs
the eleven release 1.1 runs and ``confidence_threshold`` on the patched RTL, and the
equivalence check holds the ECO'd netlist to the patched synthesis. Its ``[frozen]`` table
starts from release 1.1's final DEF and keeps the ports, pins, pin order, outline, placement,
clock tree, TopMetal1 and TopMetal2. The removed gates and the eight new clock sinks are listed
under ``except``. Its own goals on the frozen figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Reason
   * - ``cells_moved``
     - 0
     - No cell of the hand-off moves
   * - ``cells_added``
     - at most 294
     - Twice the patch's 147 cells (139 gates and 8 registers), so one buffer for each net
       that the patch reads still fits
   * - ``nets_rerouted``
     - at most 800
     - The about 400 nets that the ECO touches, and as many neighbours that the router moves

In run swe_mapper-signoff-5 the ECO added 205 cells (the patch's 147 and 58 buffers on the
nets that it reads), removed 89, resized and moved none, and routed 635 nets again; the
sign-off passed whole, with setup +0.050 ns and hold +0.035 ns as in release 1.1.
