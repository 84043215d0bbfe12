Clock nets without parasitics: wire rule or net name
====================================================

In layout 2 of record swe_mapper-tree-1 the 26 trunk, tap and gate-feed nets carried a rule of
double width and spacing, and each net carried exactly the name of the buffer that drives it.
The sign-off's parasitics check failed on all 26. Layout 3 dropped the rule and kept the names,
and failed the same way. Layout 4 renamed the nets and had no rule, and passed. The small case
in ``tests/ndr_extraction`` (``make ndr-extraction-case``) tells the two causes apart. It routes
a root and a tap buffer (``sg13g2_buf_16``) 80 um apart with eight flip-flops on the tap, in
four variants: the default rule or ``CLK_2W2S`` (``create_ndr -width *2 -spacing *2``) on both
buffers' output nets, and those nets named apart from their drivers or exactly as them. Each
variant's DEF was signed off with ``--only parasitics``.

Cause
-----

The name alone loses the parasitics, and the rule alone loses none. The extraction writes every
net in full: ``clk_tap`` has the same 7.16 fF and 314.2 ohm as ``clk_tap_net``, and its D_NET
record is in the SPEF. The loss comes when the timer reads the SPEF. The name map gives the net
and the buffer the same name, and a node of the net (``*8:85``) then reads ``clk_tap:85``,
which is also the form of a pin on instance ``clk_tap``. The timer looks for that pin, and drops
the node and the couplings to it::

    *8 clk_tap
    *17 clk_tap
    [WARNING STA-1652] .../double_same/signoff/parasitics/typ_1p20V_25C.spef line 129, pin clk_tap:85 not found.
    fail typ_1p20V_25C: 2 of 13 loaded nets have no or partial parasitics (unrouted or open?): clk_root, clk_tap

The fault is the project's. DEF keeps nets and components apart, so the DEF is legal, but a
Verilog module has one name space for nets and instances. The netlist that the sign-off writes
from the layout declares both::

    wire clk_tap;
    sg13g2_buf_16 clk_tap (.X(clk_tap),

Icarus Verilog rejects it ("'clk_tap' has already been declared in this scope"), and so does
Verilator. With names that Verilog allows, a SPEF node can't be taken for a pin. The trunk
script has named its nets ``NAME_net`` since layout 4, and the base top's last whole sign-off
counts 0 of 36040 loaded nets without parasitics.

The wire rule
-------------

The router writes the rule in the form that DEF 5.8 gives. The NONDEFAULTRULES section doubles
each layer's width and spacing in database units. The net names the rule, its ruled wire has no
width of its own, and the pin stubs and the lower vias, which keep the default width, are marked
TAPER::

    - CLK_2W2S
      + LAYER Metal5 WIDTH 400 SPACING 420
    - clk_root_net ( clk_tap A ) ( clk_root X ) + USE CLOCK + NONDEFAULTRULE CLK_2W2S
      + ROUTED Metal3 TAPER ( 106560 28140 ) RECT ( 45 -100 565 100 )
      NEW Metal5 ( 17280 28140 ) ( 106560 * )

Read back from this DEF, the Metal5 run is 0.4 um wide in the sign-off's own database, and
both ruled nets carry parasitics. The extraction, however, reads the wider wire at the default
width. The kit's extraction rules hold one width for each layer (Metal5: 0.2 um, 0.44 ohm/um),
and the 89.3 um run on Metal5 reads 39.37 ohm at 0.2 um and 39.46 ohm at 0.4 um. The whole net
reads 6.71 and 6.69 fF. The flow's own extraction of each DEF, with the same rules, gives the
same figures. The doubled spacing is read, since the coupling tables go by distance, but the
wider wire's lower resistance and larger area capacitance are not. No check fails on this.

.. list-table:: Clock nets of the case, typical corner
   :header-rows: 1

   * - Variant
     - Rule
     - Net named as its driver
     - Extracted (fF, ohm)
     - Nodes the timer lost
     - Parasitics check
   * - default, apart
     - default
     - no
     - ``clk_root_net`` 6.71, 199.4; ``clk_tap_net`` 7.16, 314.2
     - 0
     - pass
   * - default, same
     - default
     - yes
     - ``clk_root`` 6.71, 199.4; ``clk_tap`` 7.16, 314.2
     - 24, 98
     - fail, both nets
   * - double, apart
     - CLK_2W2S
     - no
     - ``clk_root_net`` 6.69, 199.5; ``clk_tap_net`` 6.91, 499.0
     - 0
     - pass
   * - double, same
     - CLK_2W2S
     - yes
     - ``clk_root`` 6.69, 199.5; ``clk_tap`` 6.91, 499.0
     - 24, 254
     - fail, both nets

The slow and fast corners gave the same verdicts. The tap net's resistance differs under the rule because
the router drew it another way, in 58 wire pieces against 29.

The next base layout
--------------------

The rule can go back on the trunk as layout 2 had it, with ``create_ndr`` and one ``assign_ndr
-net`` for each trunk, tap and gate-feed net after the trunk is built, and the DEF as the router
writes it. What the flow must write differently is the names: no net may carry the name of an
instance, which the trunk script already keeps by its ``_net`` ending. A check before the final
DEF that lists every net whose name an instance also has, and fails on any, would catch the
same fault from other scripts. Because the sign-off reads a wider wire at the default width, a
rule of double spacing at the default width (``create_ndr -spacing *2``) is the one whose
figures the sign-off reads as drawn. With double width the trunk's resistance on silicon would
be about half of what the balance and the skew checks measure.

Not checked
-----------

The top was not rebuilt with the rule, so its routing on Metal4 and Metal5, its clock figures
and its timing under a rule are not known. The tree builder's own rule (``-apply_ndr``) was not
tried. The case writes no GDS, and of the sign-off only the parasitics check ran on it. The
router reported no violations in any variant. The sign-off read the DEF in every run, not the
database. ``summary.py`` fails on a missing report, as it did when given a variant that had not
been built, but it judges nothing else.
