Integration notes
=================

``swe_mapper`` is a hard block that maps shear-wave speed in the back end of a
point-of-care ultrasound processor. It takes displacement traces from the displacement
estimator on its north edge, keeps eight depth rows in sixteen SRAMs, correlates each pixel
against its lateral neighbours in four correlator partitions (``u_corr0`` to ``u_corr3``),
and sends one speed, confidence and position word per pixel to the scan converter on its
south edge. A control port on the west edge sets it up. It is built in IHP SG13G2 for
133.33 MHz at the slow corner (1.08 V, 125 C).

The ports, registers and handshakes are specified in the interface document. These notes
give what you need to place the block, connect it and bring it up.

Status
------

The block is not signed off. Both levels are routed to GDS at full size. The partition's own
sign-off passes, and the top's passes every check but DRC, whose one open item is a fault of
the sign-off command (see ``signoff/pending``). The outline below is the routed top's.

Outline and pins
----------------

The block is a strip of 5644.32 x 1190.70 um (4.74 to 1), meant to sit between the
displacement estimator above it and the scan converter below it. Neither neighbour gives up
area. It is longer than the plan's 4.8 x 1.08 mm, because the partitions hold 4,446 flops
rather than 2,850 and the pin channels had to be widened for the crossbar's wires.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North
     - ``in_valid``, ``in_ready``, ``in_data[63:0]``, ``in_mark[7:0]``
   * - South
     - ``out_valid``, ``out_ready``, ``out_data[31:0]``
   * - West
     - ``reg_*``, ``core_clk``, ``ctrl_clk``, ``core_rst_n``, ``ctrl_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[10:0]``, ``scan_out[10:0]``
   * - East
     - none

The block routes signals on Metal1 to Metal5 and carries its power grid on Metal5 over the
SRAMs, TopMetal1 and TopMetal2, so plan no chip wiring across it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Scan shift
     - Source
   * - ``core_clk``
     - 133.33 MHz (7.5 ns)
     - 25 MHz
     - The chip's core clock, shared with the displacement estimator (four times the
       33.33 MHz beamformed sample rate)
   * - ``ctrl_clk``
     - 50 MHz (20 ns)
     - 25 MHz
     - The system controller's clock, asynchronous to ``core_clk``

The two clocks may have any phase and frequency relation. Only synchronized levels and held
words cross between them inside the block. There is no separate scan clock: in scan shift
both clock ports are driven at 25 MHz.

Resets
------

Both resets are active low, asserted asynchronously and released through two-flop
synchronizers inside the block. Each partition synchronizes ``core_rst_n`` itself.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles (30 ns), with the clock running
     - The ring, the maps in progress and every register. ``enable`` returns to 0.
   * - ``ctrl_rst_n``
     - 4 ``ctrl_clk`` cycles (80 ns), with the clock running
     - The control port, which returns to idle. Registers keep their values.

You may assert the resets in any order and together. ``in_ready`` and ``out_valid`` stay low
from the assertion of ``core_rst_n`` until at least one cycle after its synchronized release,
and ``reg_ack`` can't rise while the core domain is in reset. A control access that was
pending when either reset was asserted takes effect in full or not at all. The interface
document, section "Resets", gives the exact rules.

Port timing
-----------

The block is timed with these budgets at its pins. Each figure is the external share of the
clock period: for an input, the latest arrival after the clock edge at the block, and for an
output, the setup that the receiver needs before the next edge. Minimum delays are 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Reason
   * - ``in_*``
     - ``core_clk``
     - 2.7 ns
     - 2.7 ns
     - The displacement estimator abuts the north edge
   * - ``out_*``
     - ``core_clk``
     - 3.0 ns
     - 3.0 ns
     - The scan converter abuts the south edge
   * - ``reg_*``
     - ``ctrl_clk``
     - 10 ns
     - 10 ns
     - The system controller is at the far end of the die

Every input is assumed to be driven by ``sg13g2_buf_4``. Every output is timed into 10 fF,
and the ``reg_*`` outputs into 20 fF.

Each valid/ready interface moves a beat when valid and ready are both high at the pins at a
rising edge. The block drives ``in_ready`` and ``out_valid`` from registers, and takes
``out_ready`` straight to its output register, so ``out_ready`` is the one input that reaches
logic before a register. There is no combinational path from any input to any output.

Power
-----

The block's supply pins are its TopMetal2 straps, which run over the whole die. Connect the
chip grid to them. The static IR drop limit is 3% per rail inside the block, split as 1.5%
in the top level and 1.5% in the partitions, measured from the TopMetal2 straps. The chip's
own drop to those straps comes on top of that. Where your TopMetal2 lines wider than 5 um
run beside the block's straps for more than 50 um, keep 5 um between them.

Scan
----

The block has full scan in eleven chains. In scan shift, drive ``scan_en`` and ``test_mode``
to 1. ``test_mode`` bypasses every reset synchronizer, so the reset ports reach the
flip-flops directly. In functional mode both must be 0.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock domain
     - Runs through
   * - 0 to 7
     - ``core_clk``
     - The partitions, two each (``u_corr0`` on chains 0 and 1, ``u_corr1`` on 2 and 3, and
       so on)
   * - 8, 9
     - ``core_clk``
     - The top level
   * - 10
     - ``ctrl_clk``
     - The control side of the control port

No chain crosses a clock domain, so no lock-up latch is needed. Each partition chain has 2,223
flops, chains 8 and 9 have 1,938 each, and chain 10 has 72 (``make scan-flush`` on the routed
netlists).

Bring-up
--------

After both resets are released, program the block through the control port and enable it
last. An access is a four-phase request and acknowledge on ``ctrl_clk``.

#. Read ``ID`` (0x0000). Bits 31:16 read 0x5357 and bits 3:0 give the correlators' lag
   lanes.
#. Write ``PITCH_RATE`` (0x0008), the lateral pitch over the slow-time sample period in
   mm/s.
#. Write ``ENERGY_MIN`` (0x000C), the window energy threshold.
#. Write 1 to ``CTRL.enable`` (0x0004). The block then takes beats and dispatches pixels.

The block takes no beat while ``enable`` is 0. ``PITCH_RATE`` and ``ENERGY_MIN`` can be changed
later, and a change applies from the next pixel that reaches the step that reads it. Read
``ERRORS`` (0x0014) to see marker errors, and write 1 to a bit to clear it.

Hand-off views
--------------

``make top-eco`` writes the assembled GDS, the DEF and the gate-level netlist into
``build/swe_mapper/final/``, and the top's sign-off writes the SPEF of each corner. The
partition's LEF, Liberty and GDS come from ``make partition-views``. The block's own LEF and
Liberty for chip integration are not written yet.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - Assembled layout, partitions and SRAMs merged
   * - LEF
     - Abstract for chip placement and routing
   * - Liberty
     - Timing model at the slow and fast corners
   * - Netlist
     - Gate-level Verilog of the top level with the partitions as instances
   * - SPEF
     - Extracted parasitics of each level
   * - SDC
     - Constraints at the block's pins, functional and scan shift

Known limits
------------

* The measurable delay at one lateral offset is at most 7 samples. Slower waves are fitted
  from the nearer offsets, and a pixel with fewer than two usable offsets reports speed
  65535 and confidence 0.
* Speed saturates at 65535 mm/s. A fit through exactly two offsets reports confidence 0.
* The correlators have 4 lag lanes. The workload measures one pixel every 403.8
  ``core_clk`` cycles (about 25 ms per map), which is 201.9 cycles scaled to 8 lanes against
  the target of 300.
* After a marker error, ``in_ready`` stays low until the pixels of earlier complete maps
  have been sent, so a stalled scan converter also stalls the input. Pixels of the
  abandoned map whose results were taken in the cycle of the error or just after it can
  still be sent, within 8 cycles of the bad beat (interface document, "Marker errors").
* A pixel is sent only once the row below it is complete. If the input stops in the middle
  of a map, the last complete row waits for the next one.
