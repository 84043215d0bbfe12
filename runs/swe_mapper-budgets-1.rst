Partition budget overruns of release 1.0 by port group
======================================================

Run swe_mapper-budgets-1 reads the flat timing of the release 1.0 layout, the databases of run
swe_mapper-signoff-3 built from commit 220660b, in functional mode at the slow corner. The
flat run reported the worst flat path through every partition port whose flat slack is below
the slack that the partition sees alone under its budget, 48 paths in all. At that commit
every data port and both scan chain ends give the top 4.0 ns of the 7.5 ns period in
functional mode, and the chain ends give it 15.0 ns of 40 ns in scan shift. The top's share at
a port is the budget plus the slack alone minus the slack flat. Every port still has setup
slack flat (worst +0.142 ns at ``u_corr3`` ``scan_out[0]``), so the overruns are spent
margin, not failures.

The partition's registers are not the cause. In the flat design the register nearest the
mean clock arrival, ``u_corr0/u_mac_array.g_lane[0].u_lane.head[2]``, sees its clock at
2.673 ns late and 2.418 ns early, and every launching partition register in these paths lies
between 2.613 and 2.692 ns late, within 0.060 ns of it. Three other effects recur in every
group, and the top's wire and logic come on top of them:

* Each partition port has an ``sg13g2_buf_1`` port buffer. On the outputs these drive 0.038
  to 0.153 pF of the top's wire (0.073 to 0.153 pF on every output except ``u_corr1``
  ``job_ready``) and take 0.271 to 0.802 ns. The budget assumed a 10 fF load, for which the
  slow library gives the buffer about 0.16 ns with the 5 % derate.
* On the inputs, the top's last repeater hands the pin a slew of 0.27 to 1.27 ns where the
  budget assumed an ``sg13g2_buf_4`` driver. The input buffer then takes 0.249 to 0.488 ns.
* Both levels' trees are derated over their whole 2.6 ns, and the paths split near the
  top's root, so launch late against capture early is 0.195 to 0.328 ns apart. Clock
  reconvergence pessimism returns 0.092 ns of that (0.107 and 0.106 ns on two paths, and
  nothing where the top's scan ports refer to the mean register).

job_ready
---------

``job_ready`` is over budget at all four placements, and at each one it does not end in a
register near the pin. It runs through the dispatcher's issue logic, which sits about
x = 2250 um, y = 660 um, to ``u_dispatch.dispatch_row[3]`` at (1655, 1032) um in column W,
north, or to ``u_dispatch.dispatch_state[1]``. From ``u_corr0`` and ``u_corr1`` the pin reaches
the a22oi_1 that merges the two inner ready signals in the west port column, then one buf_2
(0.131 pF, 0.426 ns) carries it 0.7 mm east. From ``u_corr2`` one buf_4 drives 0.387 pF over
1.4 mm for 0.685 ns, and the and2_1 it feeds takes 0.752 ns on the 0.577 ns slew. From
``u_corr3`` three repeaters (buf_1, inv_4, inv_8 on 0.012, 0.157 and 0.372 pF) take 0.765 ns.

The issue logic from ``_17900_`` to the register is 12 cells and 3.736 to 3.829 ns on every
path. On the three paths to ``dispatch_row[3]`` its largest stages are a hold delay cell ``hold22447`` (sg13g2_dlygate4sd3_1,
0.692 ns) and the last a21oi_1 (0.823 ns on 0.063 pF, 0.828 ns slew), and the slow D slew
raises the register's setup time to 0.532 ns. For ``u_corr2`` the top spends 5.242 ns from
the pin to the D pin, and launch and capture are 0.216 ns apart (0.092 ns back)::

                       0.065    0.001    2.659 ^ u_corr2/u_job_buffer.in_ready$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
         1    0.119    0.755    0.650    3.691 ^ u_corr2/output5047/X (sg13g2_buf_1)
         2    0.387    0.577    0.685    4.375 ^ rebuffer21287/X (sg13g2_buf_4)
         1    0.005    0.080    0.752    5.128 ^ remap20704/X (sg13g2_and2_1)
         2    0.012    0.105    0.692    7.306 ^ hold22447/X (sg13g2_dlygate4sd3_1)
         1    0.063    0.828    0.823    8.920 ^ _25421_/Y (sg13g2_a21oi_1)
                       0.056    0.001    9.943 ^ u_dispatch.dispatch_row[3]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                0.092    9.784   clock reconvergence pessimism
                               -0.532    9.252   library setup time
                                         0.319   slack (MET)

Job data inputs
---------------

``job_valid``, ``job_line``, ``job_slot_*`` and ``job_energy_min`` are over budget only at the
east placements, on 7 ports of ``u_corr2`` and 8 of ``u_corr3``. The budget counted from a top
register in the port column. The paths instead start at the dispatcher's own job registers,
which stand at x = 2140 to 2700 um, about y = 650 um (``job_energy_min[56]`` at y = 953 um),
1.5 to 2.8 mm from the pins. Each register's Q (sg13g2_sdfrbpq_1) drives 0.123 to 0.267 pF
itself and takes 0.884 to 1.482 ns. Two to five repeaters follow, nearly all inv_1 and buf_1
with a few inv_2 and buf_2, and their long stages take 1.1 to 1.8 ns on 0.10 to 0.37 pF. The top has no logic
on these paths. From the register's clock to the pin the top takes 4.517 ns for
``job_slot_above[1]`` of ``u_corr2`` (0.571 pF) and 5.587 ns for ``job_energy_min[8]`` of
``u_corr3`` (0.776 pF, six stages). Launch and capture are 0.240 to 0.328 ns apart::

                       0.050    0.000    2.614 ^ u_dispatch.job_energy_min[56]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
         3    0.208    1.308    1.233    3.846 ^ u_dispatch.job_energy_min[56]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
         1    0.189    1.193    1.196    5.042 ^ max_cap19525/X (sg13g2_buf_1)
         1    0.104    0.793    1.162    6.204 v rebuffer9313/Y (sg13g2_inv_1)
         1    0.183    1.190    1.308    7.512 ^ rebuffer16472/Y (sg13g2_inv_1)
         2    0.009    0.077    0.251    8.452 ^ u_corr3/input4971/X (sg13g2_buf_1)
                       0.060    0.001    9.874 ^ u_corr3/u_job_buffer.head_data[8]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                0.092    9.716   clock reconvergence pessimism
                                         0.610   slack (MET)

Inside the partition the input buffer takes 0.249 to 0.425 ns, and the job buffer's data
mux takes two more cells (about 0.3 ns). ``job_valid`` of ``u_corr2`` runs through six cells
and 1.506 ns of the buffer's control after its input buffer, but that logic is timed alone
too.

rd_req_*
--------

The requests are over budget from the west partitions, on 5 ports of ``u_corr0`` and 1 port of
``u_corr1`` (by 0.003 ns). The crossbar's skid buffer registers ``u_xbar.g_port[0..1].u_request``
stand at x = 2571 to 3051 um, y = 1032 to 1149 um, in column C, north, and not in the west port
column. The port buffer drives 0.073 to 0.153 pF, then three repeaters in the port column
(buf_1, inv_1 and an inv_2 on 0.202 to 0.272 pF) take 1.283 to 1.521 ns. The skid buffer's
a22oi_1 input mux stands about 0.4 mm short of its register and drives 0.084 to 0.110 pF there
for 1.212 to 1.277 ns, and an o21ai_1 follows. Worst is ``rd_req_bank[2]``, with about
0.56 pF between the partition's register and the top's::

         1    0.153    0.967    0.802    3.895 ^ u_corr0/output5058/X (sg13g2_buf_1)
         1    0.055    0.358    0.629    4.524 ^ rebuffer7832/X (sg13g2_buf_1)
         1    0.013    0.143    0.217    4.741 v rebuffer7833/Y (sg13g2_inv_1)
         2    0.202    0.637    0.517    5.258 ^ rebuffer7834/Y (sg13g2_inv_2)
         1    0.110    1.070    1.277    6.536 v _25977_/Y (sg13g2_a22oi_1)
         1    0.025    0.525    0.761    7.296 ^ _25979_/Y (sg13g2_o21ai_1)
                       0.070    0.001    9.876 ^ u_xbar.g_port[0].u_request.head_data[10]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
                               -0.478    9.239   library setup time
                                         1.940   slack (MET)

``rd_req_valid`` has a shorter wire but passes 11 cells and 2.392 ns of the skid buffer's
control, two hold buffers among them. ``u_corr1`` ``rd_req_addr[0]`` has one buf_1 on 0.198 pF
(1.134 ns) and an a22oi_1 of 1.530 ns. Launch and capture are 0.243 to 0.310 ns apart.

res_*
-----

The results are over budget on 3 ports of ``u_corr0``, 4 of ``u_corr1`` and ``res_valid`` of
``u_corr3``. The per-correlator result FIFOs are not all in the regression's slot in column C.
``g_result[0]`` stands at x = 2754 to 3168 um and ``g_result[1]`` at x = 3073 to 3956 um, both
in the south rows. ``g_result[2]`` and ``g_result[3]`` are in the east port column. Two causes
show:

* ``res_data`` runs a long wire. From ``u_corr1`` the FIFO entries are 2.4 mm east, and three
  repeaters (inv_1, inv_2, buf_1 on 0.142, 0.335 and 0.075 pF) take 3.117 ns. From ``u_corr0``
  four or five size-1 repeaters take 2.999 to 3.147 ns, the largest stage 1.406 ns (inv_1 on
  0.123 pF). The FIFO's write mux adds two cells, 0.283 to 0.454 ns.
* ``res_valid`` reaches a strong buffer soon (buf_8 on 0.223 and 0.327 pF) or a short
  wire, and then the FIFO's write decode. That is 10 to 13 cells and 2.834 to 3.292 ns, most of
  them inverter repeaters that fan out to six to eight loads each.

A few lines of each::

         1    0.102    0.647    0.663    3.886 ^ u_corr1/output5061/X (sg13g2_buf_1)
         1    0.142    0.792    0.992    4.878 v rebuffer7950/Y (sg13g2_inv_1)
         3    0.335    1.135    1.119    5.997 ^ rebuffer7949/Y (sg13g2_inv_2)
         6    0.075    0.480    1.006    7.003 ^ rebuffer7951/X (sg13g2_buf_1)
                                         1.960   slack (MET)

         1    0.122    0.773    0.755    3.968 ^ u_corr1/output5093/X (sg13g2_buf_1)
         1    0.327    0.250    0.475    4.443 ^ rebuffer21288/X (sg13g2_buf_8)
         7    0.032    0.606    0.600    5.780 v _32418_/Y (sg13g2_nand4_1)
                       0.095    0.001    7.701 v u_regress.g_result[1].u_results.entries[6][18]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                         1.680   slack (MET)

The result registers' clock to output is 0.549 to 0.644 ns, because Q also drives 0.049 to
0.070 pF inside the partition, as it does alone. Launch and capture are 0.208 to 0.306 ns
apart.

scan_in and scan_out in functional mode
---------------------------------------

Both chain ends of ``u_corr2`` and ``u_corr3`` are over budget. The top's scan ports are on the
west edge (x = 0.36 um, y = 168 to 286 um), and their constraints count 1.0 ns outside the die
from the mean register's clock. That 1.0 ns is part of the top's share. The remaining
3.6 to 5.2 ns go to the 4.2 to 4.9 mm between the edge and the east partitions, which cross
``u_corr0`` before the first repeater at x = 716 um.

For ``scan_in`` the launch is the mean register at 2.673 ns plus 1.0 ns, against capture at
2.416 to 2.431 ns with no reconvergence credit. To ``u_corr2`` four repeaters (buf_1, buf_2, two
inv_4) take 3.478 ns on 0.962 pF, the last inv_4 1.318 ns. To ``u_corr3`` nine to eleven
smaller stages take 3.375 to 3.426 ns::

                       0.070    0.001    2.673 ^ u_corr0/u_mac_array.g_lane[0].u_lane.head[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                1.000    3.673 ^ input external delay
         1    0.094    0.598    0.559    4.312 ^ max_length22819/X (sg13g2_buf_1)
         1    0.243    0.776    0.799    5.111 ^ load_slew19513/X (sg13g2_buf_2)
         1    0.409    0.682    0.802    5.913 v rebuffer7767/Y (sg13g2_inv_4)
         1    0.216    0.624    1.318    7.231 ^ rebuffer7766/Y (sg13g2_inv_4)
         1    0.004    0.062    0.374    7.605 ^ u_corr2/input5046/X (sg13g2_buf_1)
                                0.000    9.681   clock reconvergence pessimism
                                         1.752   slack (MET)

For ``scan_out`` of ``u_corr3`` the mirrored partition's pin at x = 4931 um is 4.9 mm from the
port. Eight repeaters take 4.831 ns on 0.874 pF, and two size-1 cells on long wires take
1.249 ns (buf_1 on 0.236 pF) and 1.307 ns (inv_1 on 0.100 pF with a 1.487 ns input slew). Launch
at 2.613 ns is 0.195 ns after the mean register's early arrival. ``u_corr2`` takes 3.887 ns
through four repeaters on 0.807 pF, the largest stage a buf_2 on 0.244 pF for 1.395 ns::

                       0.065    0.001    2.613 ^ u_corr3/u_normalize.rho[35]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
         1    0.087    0.454    0.543    3.768 v u_corr3/output5094/X (sg13g2_buf_1)
         1    0.236    1.487    1.249    6.702 ^ max_length22832/X (sg13g2_buf_1)
         1    0.100    0.845    1.307    8.009 v rebuffer12443/Y (sg13g2_inv_1)
                       0.370    0.019    8.618 v scan_out[6] (out)
                                0.092    9.760   clock reconvergence pessimism
                               -1.000    8.760   output external delay
                                         0.142   slack (MET)

scan_out in scan shift
----------------------

In shift only ``u_corr3`` ``scan_out[0]`` is over its 15.0 ns, with a share of 15.183 ns
(alone +23.825, flat +23.642 ns). The flat run of shift mode writes no path report. Its slacks
differ from functional mode's by exactly the changes of period, budget and outside delay, so
the path is the one above. The top's shift constraints give the tester 10.0 ns outside the die, which leaves
5.0 ns of the budget for the wire, and the wire and clocks take 5.183 ns, the same as the
6.183 ns share in functional mode less its 1.0 ns outside. Every data port that is over budget
in functional mode is over by the same amount (within 0.001 ns) in shift mode, where the period is 40 ns.

Budget overruns at release 1.0
------------------------------

The table gives the overruns before any fix, at the slow corner. The fix follows in later
runs, and their records will give the figures after it.

.. list-table::
   :header-rows: 1

   * - Group
     - Placements over (ports)
     - Worst top share (ns)
     - Budget (ns)
     - Cause
   * - ``job_ready``
     - u_corr0 to u_corr3 (1 each)
     - 6.307 (u_corr2)
     - 4.0
     - no register at the top's end, 12 cells of issue logic with a 0.692 ns hold cell
   * - job data inputs
     - u_corr2 (7), u_corr3 (8)
     - 5.715 (u_corr3 ``job_energy_min[8]``)
     - 4.0
     - dispatcher's registers 1.5 to 2.8 mm away, Q and size-1 repeaters on long wire
   * - ``rd_req_*``
     - u_corr0 (5), u_corr1 (1)
     - 4.638 (u_corr0 ``rd_req_bank[2]``)
     - 4.0
     - skid buffers in column C, their input mux drives 0.1 pF
   * - ``res_*``
     - u_corr0 (3), u_corr1 (4), u_corr3 (1)
     - 4.687 (u_corr1 ``res_valid``)
     - 4.0
     - FIFO write decode on ``res_valid``, 2.4 mm wire on ``res_data``
   * - ``scan_in``, functional
     - u_corr2 (2), u_corr3 (2)
     - 4.794 (u_corr2 ``scan_in[1]``)
     - 4.0
     - 1.0 ns outside the die, 4.2 to 4.9 mm to the east partitions
   * - ``scan_out``, functional
     - u_corr2 (2), u_corr3 (1)
     - 6.183 (u_corr3 ``scan_out[0]``)
     - 4.0
     - 1.0 ns outside, 4.9 mm with size-1 stages
   * - ``scan_out``, shift
     - u_corr3 (1)
     - 15.183 (u_corr3 ``scan_out[0]``)
     - 15.0
     - tester's 10.0 ns outside, 5.183 ns of wire and clocks

What was not read
-----------------

The fast corner paths were not read. All of them have margin, and there no data port and no
chain end is worse flat than budgeted. ``rst_n`` is worse flat at every placement and corner,
and its two paths per placement are in the report, but it has no budget, only the one-period
bound on assertion, and it was left out. Hold was not analysed, since no port is worse flat on
hold. The shift paths were not reported and were only inferred from the functional path and
the slack tables. The report holds one path per port, so the other paths through the same
pins, and the ports within their budget such as ``rd_data*`` and ``res_ready``, were not
looked at. Cell positions were read from the release's final top layout by instance name and
were not checked against the netlist that the flat run timed. The port buffer's delay at
10 fF is an estimate from the library tables, not a timed figure. The split of each share
between the partition's side and the top's side was not reconciled to the picosecond, because
the partition alone was not timed again with a report of its own.
