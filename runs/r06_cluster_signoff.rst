.. ------------------------------------------------------------------
.. r06_cluster_signoff.rst   first sign-off runs of the routed cluster
.. ------------------------------------------------------------------

=========================================
r06 Hash cluster, routed and signed off
=========================================

1 Runs
======

The cluster ran from synthesis to GDS and views on the working tree over
commit 30af77f, with the channel of r05. Sign-off then read the final DEF
and the merged GDS twice: run 1 on the first routed layout, run 2 after
the fix below. Run 1 used eight cores, run 2 four.

2 Clock tree
============

The tree is built with at most eight sinks a leaf and a skew bound of
0.3 ns. It clocks the memories about 0.2 ns ahead of the registers
without any offset of its own. The figures below are the flow's, on
extracted wires at the slow corner, with the arrival taken midway
between early and late.

.. table:: Cluster clock tree

   ==========================  ==================  ==================
   Figure                      Target              Routed
   ==========================  ==================  ==================
   register arrival            2.0 ns or less      1.319 to 1.471 ns
   memory clock lead           up to 0.3 ns        0.196 ns
   skew, memories included     0.6 ns or less      0.285 ns
   clock fanout                8 or less           8 or less
   ==========================  ==================  ==================

Hold at the memories' inputs was repaired with 0.1 ns of extra margin,
given to their clock pins as hold uncertainty in the repair sessions
alone. The routed clock tree is faster than its placement estimate,
most at the fast corner (0.60 ns mean against 0.76), so the memories lost
about 0.1 ns of that margin after routing. The ECO stage repeats the hold
repair on extracted wires and brought the fast-corner hold at the
memories from 0.078 ns back to 0.189 ns.

3 Run 1
=======

Run 1 failed on these lines::

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 8 pins over; worst
         u_queue.sram_write_data[70]$_DFF_P_/Q 325.6 fF (at most 300)
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: rst_n (asynchronous) to u_reset_sync.second_stage
   FAIL  mutants      fail pending/control: nothing fails under the pending row
   ERROR record       runs/signoff.csv has no row for hbs_cluster

The eight loads belong to registers in the memory channel whose repair
buffers stand north of the upper memory. The placement estimate takes the
straight way across the memory, about 270 um, while the route runs out
of the channel's mouth and back, about 1,600 um. Repair of slew and
capacitance now runs on the global routes, with 15% of each limit kept
in hand for sign-off's late extraction (174 buffers, 34 resized cells).
The crossing and the pending row are entries of the sign-off
configuration, which were mended there.

4 Result
========

The figures below come from the two runs' reports.

.. table:: Cluster sign-off, runs 1 and 2

   ==========================  ==================  ==================
   Figure                      Run 1               Run 2
   ==========================  ==================  ==================
   setup slack, slow           +0.066 ns           +0.254 ns
   hold slack, fast            +0.043 ns           +0.046 ns
   capacitance over limit      8 pins              0
   router violations           0                   0
   DRC markers                 0                   0
   LVS                         pass                pass
   static drop (TopMetal1)     0.095%              0.091%
   power, workload             47.9 mW             47.4 mW
   register clock latency      1.469 ns            1.467 ns
   register clock skew         0.227 ns            0.215 ns
   cell area                   777,560 um2         779,118 um2
   utilization                 51.4%               51.5%
   ==========================  ==================  ==================

Run 2 passed 28 checks, DRC with the kit's extra rules among them, and
ended as follows::

   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for hbs_cluster
   SIGNOFF FAIL hbs_cluster (not signed off): 28 passed; failed: record

5 Open
======

The figures are not yet recorded in ``runs/signoff.csv``, which a run
with ``--record`` writes. The drop figure feeds the grid at all of its
TopMetal1 pins, not at the points where the top's TopMetal2 straps cross
them, which the power section of the plan asks for, so it is optimistic.
Metal5 straps over the logic are still missing from the grid. Current
density was not checked.

.. image:: pictures/hbs_cluster_route.png
   :width: 600
