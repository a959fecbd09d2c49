.. ------------------------------------------------------------------
.. r13_cluster_ties.rst   memory ties beside their pins, narrower channel
.. ------------------------------------------------------------------

===================================================
r13 Hash cluster, memory ties and a 120 um channel
===================================================

1 Run
=====

``make hbs_cluster cluster-views THREADS=4 CPUS=4-7`` built the cluster
from its synthesized netlist to GDS and views on commit bb95700, and
``signoff run signoff/hbs_cluster.toml -j 4`` judged it whole on processors
4 to 7, once plainly and once with ``--record``. Before that, the flow was run through the detailed route at
channel widths of 160, 120, 110, 100 and 80 um, with and without the new
tie step, to read the global route's congestion at each width. The
flow figures before the change are those of the build of commit
2d29d18, which equal r10's, and the sign-off figures before it are r12's.

2 Cause
=======

Review case L3 held that the ties of the memories' constant pins (bit
mask, BIST inputs, delay select) stood outside the channel and sent about
300 wires through its mouth. Synthesis gives the whole cluster one
sg13g2_tiehi and one sg13g2_tielo. Timing-driven global placement buffered
the nets of these two cells into trees that ran out of the channel past
the upper memory and back to the pins, and the repair at detailed
placement then replaced them with a tie beside each pin::

   [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 412, moved 0, removed 80 buffers behind them.

By the global route only the two shared ties' nets still crossed the
mouth, for their other loads. The mouth was filled by 540 to 570 nets of
the memories' read and write registers, resets and buffers, not by ties.

3 Fix
=====

The placement stage now gives every held memory pin a tie cell of its
own before global placement. The memories are found by their Liberty
cells, and the held pins by the function of the cell that drives them.
Each tie is fixed on the nearest free site of the first row before the
pin edge and takes its supply pins from the cell that it replaces, and a
shared tie that is left without readers is removed. The step stops when
a delay select (``A_DLY``) is tied low, which the datasheet forbids. It
was seen to stop once, on a copy of the grid database with ``A_DLY`` of
``u_sram0`` moved to the tielo net, with the error::

   delay select tied low at u_queue.u_sram0.u_macro/A_DLY

The cluster gets 412 ties, 14.6 um or less from their pins. Ties shared
by neighbouring pins of one constant within 6 um (266 cells) were tried
first, but the repair split them again (``added 146``), so each pin has
its own. No tie net crosses the mouth, global placement builds no trees
on constant nets to the memories, and the detailed placement's repair no
longer touches the ties.

4 Channel width
===============

The table below gives the routed nets that cross the channel's mouth,
the global route after the routed repair, and the first and last pass of
the detailed route, at each width tried. The ties are placed either by
the repair at detailed placement, as before the change, or fixed by the
new step. Excess counts tracks over the adjusted capacity, which leaves
room for local wires, and a gcell edge short of free tracks is real
overflow.

.. table:: Global route by channel width

   =====  ======  ====  =====================  ===================  ===========  =============
   Width  Ties    Nets  Excess, whole cluster  Excess, channel      Edges short  Router passes
   =====  ======  ====  =====================  ===================  ===========  =============
   160    repair  567   955 on 520 edges       549 in 252 gcells    0            881 to 0
   160    fixed   536   720 on 392 edges       285 in 161 gcells    0            851 to 0
   120    repair  543   3,990 on 1,763 edges   2,362 in 564 gcells  0            1,096 to 0
   120    fixed   507   1,906 on 807 edges     1,402 in 388 gcells  0            939 to 0
   110    fixed   535   5,113 on 2,115 edges   3,235 in 636 gcells  0            1,170 to 0
   100    repair  566   n/a                    3,677 in 520 gcells  143          2,190 to 0
   100    fixed   556   n/a                    3,264 in 491 gcells  203          1,793 to 0
   80     fixed   n/a   n/a                    3,320 in 554 gcells  303          2,726 to 0
   =====  ======  ====  =====================  ===================  ===========  =============

The fixed ties cut the channel's excess from 549 to 285 tracks at 160
um, and the cluster's from 3,990 to 1,906 tracks at 120 um. At 100 um and
below edges run short of tracks with or without them, near the mouth and
over the east end of the memories, so the plan's 80 um is out of reach
while some 500 wires leave the channel. The channel is set
to 120 um, which keeps every edge within its free tracks at half the
excess that the old ties gave. 110 um also routed, at 2.7 times the
excess of 120 um, and was not taken. The outline is set by the cell
area and stays 1,697.76 x 1,130.22 um.

5 Result
========

The first whole run passed every check but ``record``, because the
setup slack and the wire length moved by more than its 2%::

   FAIL  record       17 of 19 items passed, 0 s
         fail setup_slack_ns: 0.70608, recorded as 0.45646 (within 0.147)
         fail wire_length_um: 2.9528e+06, recorded as 2.8868e+06 (within 5.77e+04)
   SIGNOFF FAIL hbs_cluster (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

A second whole run with ``--record``, into the same folder, measured the
same figures, wrote them to ``runs/signoff.csv`` and passed::

   SIGNOFF PASS hbs_cluster: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The cluster's figures before and after are given below, by stage. Slack
is at the slow corner and hold at the fast one.

.. table:: Cluster before and after

   ===================  =====  ========  ========  ========  =============================  =====  ================  =======
   Stage                Run    WNS (ns)  TNS (ns)  Hold      Overflow                       DRC    Cell area (um2)   Channel
   ===================  =====  ========  ========  ========  =============================  =====  ================  =======
   global route         r12    -1.424    -1.424    -0.081    0, 988 tracks excess           n/a    n/a               160 um
   routed repair        r12    +0.594    0         -0.083    0, 955 tracks excess           n/a    n/a               160 um
   sign-off             r12    +0.456    0         +0.043    n/a                            0      778,200           160 um
   global route         r13    -0.514    -0.880    +0.021    0, 1,856 tracks excess         n/a    n/a               120 um
   routed repair        r13    +0.764    0         +0.021    0, 1,906 tracks excess         n/a    n/a               120 um
   sign-off             r13    +0.706    0         +0.061    n/a                            0      777,485           120 um
   ===================  =====  ========  ========  ========  =============================  =====  ================  =======

Other sign-off figures of r13 are given below against r12's.

.. table:: Other sign-off figures

   ===============================  ================  ==================  ==================
   Figure                           Target            r12                 r13
   ===============================  ================  ==================  ==================
   cells                                              37,128              37,073
   utilization                      52%               51.4%               51.4%
   die area                         1,920,000 um2     1,918,842 um2       1,918,842 um2
   clock insertion and skew         2.0 ns, 0.6 ns    1.474, 0.231 ns     1.472, 0.178 ns
   static drop, VDD and VSS         0.4%              0.086%, 0.070%      0.132%, 0.094%
   power, own workload run                            47.0 mW             47.2 mW
   wire length                                        2,886,780 um        2,952,775 um
   DRC and LVS                      clean             clean, 10 of 10     clean, 10 of 10
   ===============================  ================  ==================  ==================

6 Open
======

The worst VDD drop rose from 0.086% to 0.132% (1.43 mV at the input
buffer ``input6481`` on the south edge), and the cause was not traced.
The specification's floorplan section still gives the 160 um channel. The top was
not rebuilt on this cluster, so its sign-off and the measurements over
both levels (clock tree, flat timing, summed drop) still stand on r12.
The tie step has run only at the cluster, whose pins face north and
south, and its search for sites beside east or west pin edges, which the
top's turned memories need, is untried. The equivalence run of ``make
ci-flow`` was not repeated, and sign-off's ``equiv`` and ``rtl`` checks
passed on the final netlist. The pictures in ``pictures/`` are still
those of r12.
