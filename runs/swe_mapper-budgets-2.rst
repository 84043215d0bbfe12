Partition budgets that both levels keep
=======================================

Run swe_mapper-budgets-2 is the series of layouts that followed record swe_mapper-budgets-1,
from commit 6232aaf and its parents, built in one build folder with ``NUM_CORES=8``. Each top
run went from synthesis to the fix stage (``make top-fix``). The partition was laid out again
whenever its constraints changed.

Three changes came from that record. The dispatcher issues a job only into an empty job
register, so ``job_ready`` reaches that register alone. The job registers are placed in the
port columns beside the port data registers. The budgets are set by group and direction, and
the top's synthesis, flow and repairs time each partition through a budget view, its Liberty
view with every budgeted port's late arc lengthened by the slack that the port leaves under
its budget. The top then sees at each pin exactly the time that the budget gives it, and its
repair buffers those paths for their share, where before it left size-1 repeaters on any path
that met the period.

Partition: insertion delay
--------------------------

With the new budgets in its constraints, the partition's tree builder chose a tree of
buffers alone, and the mean clock arrival at its registers rose from 1.119 to 1.563 ns
(stage timing after routing, slow corner), over the 1.2 ns that the partition floorplan
document sets. A copy of commit 7df9637 in its own build folder gave 1.119 ns again, so the
budgets alone had moved it. Given inverters as well as buffers (``-buf_list`` in
``CTS_ARGS``), the builder returned to the shorter tree: 1.126 ns with the budgets of the
first try and 1.177 ns with the final ones. Its sign-off passes (setup +0.823 ns, hold
+0.067 ns; ``record`` fails only because the run was not recorded).

Top runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - top 1
     - budget views, job registers and request skid buffers in the port columns, RTL of
       release 1.0
     - after placement, ``from_partitions`` -0.046 ns against the budget view at
       ``u_corr0/job_ready`` into the dispatcher, every other partition path met
   * - top 2
     - the dispatcher's change, partition views with the 1.338 ns tree
     - the repair stage left the select into ``u_xbar.rd_data[133]`` at -1.169 ns, behind a
       buf_1 on 0.21 pF; the partition's tree was mended before going on
   * - top 3
     - partition views with the 1.126 ns tree
     - sign-off setup -1.626 ns, 38 endpoints: the select into the east port data registers
       and arbitration from ``u_xbar.g_port[3].u_request`` to bank 4's address (-1.067 ns)
   * - top 4
     - request skid buffers back beside the arbiters with a 5.0 ns budget on the request
       outputs, buffers and inverters on failing paths taken to a drive of 8 by the fix stage
     - sign-off setup +0.050 ns, hold +0.035 ns, electrical and clocks pass; flat timing
       passes in both modes and corners, and ``make check-budgets`` passes

In top 3 the fenced request skid buffers put arbitration 2.6 mm from bank 4, as the change's
review had warned, and the path lost a whole nanosecond::

    fail setup/func/slow_1p08V_125C: -1.6264 ns (at least 0), u_xbar.g_channel[1].u_select.g_port[2].g_bank[12].g_select.selected$_DFF_PP0_/Q to u_xbar.rd_data[131]$_DFF_P_/D; 38 of 9477 endpoints miss, by 16 ns in all
         1  195.2703    0.9959    0.8172    7.6463 v rebuffer13896/Y (sg13g2_inv_1)
         1  104.4631    0.8225    1.0849    8.7312 ^ rebuffer13895/Y (sg13g2_inv_1)
         1  272.9472    1.7290    1.4470   10.1783 ^ max_length27284/X (sg13g2_buf_1)

The repair stage of top 3 undid each of its rounds, since each lost more total slack than it
won. The fix stage, which until then upsized every cell on a failing path by one step, now
takes a buffer or inverter there to a drive of 8. In top 4 the sign-off of the repair stage's
database found one endpoint at -0.040 ns, and the fix stage upsized its six cells::

    FAIL  slack        44 of 45 items passed, 50 s
            fail setup/func/slow_1p08V_125C: -0.04033 ns (at least 0), u_store.u_bank9.dout[14]$_DFF_P_/Q to u_xbar.rd_data[206]$_DFF_P_/D; 1 of 9477 endpoints miss, by 0.04033 ns in all
    PASS  electrical   19 of 19 items passed, 50 s
    eco fix list: 6 cells on failing setup paths, 0 pins over a limit

and the fixed database then passed::

    PASS  electrical   19 of 19 items passed, 48 s
    PASS  slack        45 of 45 items passed, 48 s
    PASS  clocks       16 of 16 items passed, 87 s

Top's share before and after
----------------------------

The worst share that the top takes at each port group over the four placements, functional
mode at the slow corner (scan shift for the last row), from the flat timing of release 1.0 and
of top 4 (``make flat-timing FLAT_TOP=final``, ``make check-budgets``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget, 1.0 (ns)
     - Share, 1.0 (ns)
     - Budget, top 4 (ns)
     - Share, top 4 (ns)
   * - ``job_ready``
     - 4.0
     - 6.307 (``u_corr2``)
     - 4.0
     - 1.774 (``u_corr3``)
   * - ``job_energy_min``
     - 4.0
     - 5.715 (``u_corr3``)
     - 4.0
     - 1.466 (``u_corr0``)
   * - ``job_valid``
     - 4.0
     - 4.677 (``u_corr2``)
     - 4.0
     - 2.175 (``u_corr3``)
   * - ``rd_req_bank``
     - 4.0
     - 4.638 (``u_corr0``)
     - 5.0
     - 4.139 (``u_corr0``)
   * - ``rd_req_ready``
     - 4.0
     - 2.205 (``u_corr0``)
     - 4.0
     - 2.295 (``u_corr0``)
   * - ``rd_data``
     - 4.0
     - 1.954 (``u_corr0``)
     - 4.0
     - 1.788 (``u_corr0``)
   * - ``res_valid``
     - 4.0
     - 4.687 (``u_corr1``)
     - 5.0
     - 4.137 (``u_corr2``)
   * - ``res_data``
     - 4.0
     - 4.421 (``u_corr1``)
     - 5.0
     - 4.545 (``u_corr0``)
   * - ``res_ready``
     - 4.0
     - 3.829 (``u_corr1``)
     - 4.0
     - 2.707 (``u_corr0``)
   * - ``scan_in``, functional
     - 4.0
     - 4.794 (``u_corr2``)
     - 5.0
     - 3.927 (``u_corr2``)
   * - ``scan_out``, functional
     - 4.0
     - 6.183 (``u_corr3``)
     - 5.0
     - 3.785 (``u_corr2``)
   * - ``scan_out``, shift
     - 15.0
     - 15.183 (``u_corr3``)
     - 15.0
     - 12.785 (``u_corr2``)

The least margin that top 4 leaves is 0.454 ns, at ``res_data[10]`` of ``u_corr0`` in scan
shift. The result data still take 4.5 ns from the inner partitions to their FIFOs, which is
why their budget is 5.0 ns and not 4.0 ns. Flat timing of top 4: setup +0.050 ns and hold
+0.035 ns at worst, no port that passes alone fails flat.

Not run on top 4: the whole sign-off, the views and their check, the antenna deck. The release
run (swe_mapper-signoff-4) runs all of them.
