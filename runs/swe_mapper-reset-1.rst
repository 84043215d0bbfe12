Core reset line to the partitions
=================================

In run swe_mapper-signoff-11 the flat timing of scan shift failed at the slow corner. With
``test_mode`` high each partition's reset synchronizer is bypassed, so ``core_rst_n`` must reach
every partition flip-flop within the shift constraints' 7.5 ns, and the recovery into
``u_corr2`` and ``u_corr3`` missed by 1.122 and 1.142 ns::

    flat timing: finding u_corr2/rst_n setup, 4.296 ns alone and -1.122 ns flat
    flat timing: finding u_corr3/rst_n setup, 4.296 ns alone and -1.142 ns flat

The top's part of the path was 30 buffers and two inverters, 5.2 ns up to ``u_corr3/rst_n``,
with a detour from y = 359 um down to y = 79 um and back at x = 1.48 mm and ten
``sg13g2_buf_1`` among them.
The partition's part was its own reset tree, 3.1 ns and a recovery time of 0.32 ns. The
partitions' timing views end ``rst_n`` at the synchronizer, so the top's repairs never saw the
bound, and the net grew from their slew, length and rebuffering moves alone. Release 1.5's top
met the same path by 0.028 ns.

Fix
---

The first placement now builds the line (``flow/swe_mapper/reset_line.tcl``) and holds it. The
layouts below were run from release 1.6's partition and the top's synthesis, each from the
placement stage with ``make top-fix TOP_FROM=place NUM_CORES=8`` in a development checkout, and
judged with ``make flat-timing`` on the placed top (wires estimated from the placement, ideal
clocks) before any was routed.

.. list-table::
   :header-rows: 1

   * - Layout
     - Line
     - Flat shift slack, slow corner, placed
     - Result
   * - 1
     - seven buffers placed by the placer, the top's own reset loads behind one free buffer
     - +0.610 ns at ``u_corr3``
     - the placer drew three centre buffers and the east end's buffer together near
       x = 2.3 mm and put the far east buffer at the centre's east end, so one
       ``sg13g2_buf_4`` drove 0.154 pF over P2 in 1.18 ns; stopped after the detailed route
   * - 2
     - the buffers on free sites fixed before the placement, the top's loads as in 1
     - -0.578 ns at a top flip-flop
     - the free buffer's branch to the test-mode bypass grew to eight repair buffers and
       1.6 ns, and the repair put an ``sg13g2_buf_1`` of 0.75 ns on the port's net; stopped
       after global route
   * - 3
     - fixed sites, the top's loads joined to the nearest line buffer, the port's net held
     - +0.577 ns at a top flip-flop
     - the bypass sat at the east end of the centre, so the top's own tree ran 4.1 ns
       westward from it; stopped after global route
   * - 4
     - fixed sites, the top's loads joined to the middle buffer
     - +0.604 ns at a top flip-flop
     - routed and repaired, see below
   * - 5
     - as 4, with a diode beside the first buffer
     - not run
     - routed and repaired, see below

Layout 4 went through every stage. The last repair stage found nothing to change, and on the
sign-off's own extraction it kept setup +0.290 ns and hold +0.099 ns, with 538,400 um² of top
cells. The flat timing passed in every mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flat setup (ns)
     - Flat hold (ns)
   * - functional, slow
     - +0.292
     - +0.282
   * - functional, fast
     - +2.872
     - +0.100
   * - scan shift, slow
     - +1.441
     - +0.283
   * - scan shift, fast
     - +4.932
     - +0.100

``rst_n`` of ``u_corr0`` to ``u_corr3`` kept +3.461, +3.647, +2.522 and +2.339 ns flat in scan
shift at the slow corner (release 1.6: +2.132, +2.510, -1.122 and -1.142 ns). The worst flat
shift path is now the top's own reset tree behind the bypass. The sign-off then failed one
check of layout 4::

    FAIL  antenna      0 of 1 items passed, 88 s
            fail nets: 1 nets break an antenna rule: core_rst_n on Metal5 at reset_line_w17545/A (ratio 395.18, at most 200.00)

The port's wire runs 1.5 mm on Metal5 over P0 and P1 to the first buffer, and the antenna
repair at global route can't change a held net ("Unable to repair antennas on 1 net(s),
core_rst_n among them"). Layout 5 puts an ``sg13g2_antennanp`` beside the first buffer on the
port's net. Its last repair stage again changed nothing, its flow timing after the repair
read setup +0.211 ns and hold +0.275 ns, and ``signoff run signoff/swe_mapper.toml --only
antenna`` passed. Layout 5 is the release's, and run swe_mapper-signoff-12 gives its figures.

Not run: the other sign-off checks of layout 5 in this development checkout (run
swe_mapper-signoff-12 runs them all), and the project's own stricter antenna check of either
layout.
