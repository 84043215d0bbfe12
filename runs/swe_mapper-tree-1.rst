Designed clock trunk for core_clk
=================================

Release 1.2's tree was the tree builder's own: 1,375 buffers in 9 to 19 levels, bank 15's read
data behind its read clock gate and four inverter levels, and the top's registers spread over
0.344 ns on the sign-off's extraction against the 200 ps of the floorplan document, with the
latest at 2.815 ns against 2.8 ns. This record follows the trunk that replaced it
(floorplan document, Clock tree) through the layouts that decided its form. Every layout was
built with ``make top-fix`` from the same RTL and constraints, and its clock figures were read
with ``make check-skew`` on the sign-off's extraction (``signoff run --only
slack,electrical,parasitics``) at the slow corner.

Layout 1: trunk, taps and a balance on the placement's estimates
----------------------------------------------------------------

The trunk was first tried outside the flow on release 1.2's placed top, as a spine from west to
east with a node at each column and taps at the middle of their sinks. Each node then drove
the vertical runs to its taps as well as the next span, 0.5 pF, and the east end came 1.1 ns
after the west on the placement's estimates. The form that went into the flow feeds the
partitions first (the root for P0 and P1, an express run with one repeater for P2 and P3) and
hangs the top's taps from a hub at the centre with two equal arms, taps beside their nodes.
The balance step padded every branch on the placement's estimates, with 155 buffers.

The sign-off's timing failed on fanout: the hub fed 9 loads and the tree builder left 12 on
the tap of channel B in the centre column, against the limit of 8. The top's registers read
2.400 to 2.712 ns, a spread of 0.312 ns. Setup was +0.003 ns and hold +0.076 ns before the fix
stage. The branches, measured again on the extraction, lay 0.52 ns apart: the placement's
estimate of the long trunk and tap wires does not hold once they are routed.

Layout 2: a second balance on the routed database
-------------------------------------------------

The gate feeds moved to the express repeater, a driver over 8 loads has its loads split among
new buffers, and the repair stage on the routed database measures the branches again on the
router's extraction, with the vias' resistance from the technology LEF, and pads them (three
rounds, up to six buffers a branch a round). The branches ended 0.144 ns apart. The sign-off
read a spread of 0.163 ns, 2.681 ns at the latest register, setup +0.127 ns after the fix
stage, and hold +0.017 ns. Its parasitics check failed: 26 nets, every trunk, tap and gate-feed
net, had no parasitics in its extraction, so those figures left the trunk's wires out.

Layout 3: no wire rule on the trunk
-----------------------------------

The 26 nets carried a rule of double width and spacing, and the tree builder gave its upper
levels another, so both were removed. The partition's setup margin rose to 0.95 ns in the same
run. The same 26 nets still had no parasitics. Each shared its name with its driver (net and
buffer ``clk_tap_C_A``), and the sign-off's extraction left such nets out. The fix stage took
setup from -0.285 ns to +0.047 ns, and hold ended at +0.036 ns.

Layout 4: nets named apart, spares in
-------------------------------------

The trunk's nets end in ``_net``, spare cells stand at both levels, and the fix stage repairs
setup paths under 0.1 ns and register inputs under 0.04 ns of hold. The sign-off's parasitics
check passed, and with the trunk's wires in, the clock targets but one were met::

    PASS top_spread slow: 0.189 ns between 3928 top registers, earliest 2.795, latest 2.985, target 0.20
    PASS port_skew slow: u_corr0, 0.153 ns ... target 0.30
    PASS level_skew slow: u_corr3, 0.210 ns ... target 0.50
    FAIL insertion slow: latest register of either level at 3.005 ns (u_corr3/...), target 2.80

Setup was +0.200 ns and hold +0.103 ns. The whole tree was late because the balance after the
tree set its target by the partitions' branches, which the placement's estimate of the 0.75 mm
tap wires across P1 and P2 put at 3.37 ns, and padded every top branch toward it; on the
extraction the branches then started between 2.32 and 3.00 ns, and the repair stage could only
add delay.

Layout 5: the partitions left to the routed balance
---------------------------------------------------

The balance after the tree now sets its target by the top's branches alone and pads an early
partition to it. The repair stage, on the extraction, brings every branch to the latest top
branch or to the latest partition less 150 ps, with each buffer counted at 125 ps. It found
the branches between 2.093 and 2.566 ns and left them between 2.518 and 2.638 ns (late, derated
arrivals) in two rounds. Every clock target was met::

    PASS top_spread slow: 0.126 ns between 3928 top registers, earliest 2.371, latest 2.497, target 0.20
    PASS port_skew slow: u_corr1, 0.093 ns between 300 top registers on its data ports ..., target 0.30
    PASS level_skew slow: u_corr3, 0.195 ns between the top's registers (2.371 to 2.497) and its own (2.468 to 2.567), target 0.50
    PASS insertion slow: latest register of either level at 2.567 ns (u_corr3/...), target 2.80

Setup was +0.210 ns and hold +0.099 ns at the sign-off, with nothing left for the fix stage.
This is the layout that release 1.3 builds (run swe_mapper-signoff-6).

The tree before and after, counted from the clock port along ``core_clk`` on the fixed top,
every cell a level (the clock gates and the pads too):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Layout 5
   * - Buffers and inverters of the ``core_clk`` tree (``make check-skew``)
     - 1,375, all the tree builder's
     - 1,186: 26 trunk, tap and gate-feed drivers, 136 pads, the split buffers and the tree
       builder's leaves
   * - Levels to a top register
     - 16 to 19
     - 10 to 14
   * - Levels to a partition's clock pin
     - 10 and 11
     - 5 to 8
   * - Hold buffers at the top, in the partition
     - 639, 53
     - 703, 53

The top has 64 more hold buffers than release 1.2 (the flow's ``hold*`` cells in the final
DEF); the paths that took them were not traced one by one.

.. list-table:: Clock figures, slow corner, sign-off's extraction
   :header-rows: 1

   * - Layout
     - Top registers (ns)
     - Spread (ns)
     - Latest of either level (ns)
     - Worst port skew, level skew (ns)
     - Setup, hold (ns)
   * - release 1.2
     - 2.471 to 2.815
     - 0.344
     - 2.815
     - 0.164, 0.372
     - +0.050, +0.035
   * - 1
     - 2.400 to 2.712
     - 0.312
     - 2.712
     - 0.229, --
     - +0.003, +0.076 (before the fix stage)
   * - 2 (trunk without parasitics)
     - 2.486 to 2.649
     - 0.163
     - 2.681
     - 0.154, 0.195
     - +0.127, +0.017
   * - 3 (trunk without parasitics)
     - --
     - --
     - --
     - --
     - +0.047, +0.036
   * - 4
     - 2.795 to 2.985
     - 0.189
     - 3.005
     - 0.153, 0.210
     - +0.200, +0.103
   * - 5
     - 2.371 to 2.497
     - 0.126
     - 2.567
     - 0.093, 0.195
     - +0.210, +0.099

Three earlier forms of the balance missed a target (layouts 1, 2 and 4), each for a cause found
and mended in the next. Layouts 2 and 3 are listed without clock figures that count, since the
sign-off's extraction left the trunk's wires out of them.
