.. ------------------------------------------------------------------
.. r07_top_clock.rst   first clock trunk and trees of the top level
.. ------------------------------------------------------------------

=====================================
r07 Top level, clock trunk and trees
=====================================

1 Run
=====

The top was synthesized and placed again on the routed cluster's views
of r06 and given its clock trunk and trees (``make hbs_top-clock`` on the
working tree over commit 30af77f, four threads). The stage finished, but
setup still misses after its repair, so the top was not routed.

2 Latency before the tree
=========================

The routed cluster's timing view carries the insertion of its own tree,
1.13 to 1.41 ns behind its clock pin at the slow corner. With ideal
clocks the top's registers are clocked at 0 ns, so every path out of a
cluster looked about 1.3 ns late. Synthesis reported a worst slack of
-2.74 ns, and timing-driven placement grew the cells by 15.7% in
buffers, one of which split a reset synchronizer and stopped the scan
stitch::

   Error: scan_stitch.tcl, 80 synchronizer stage
   u_reset_sync.first_stage$_DFF_PN0_ has no second stage

The top's functional constraints now give the clock a latency of
1.27 ns, and the clusters' clock pins none, until the tree is built.
Synthesis then met the period with 0.01 ns to spare.

3 Trunk and trees
=================

A first version hung the top's registers on the trunk's centre and built
trees on that net and on each clock gate's output. The gated branches
were not balanced with the rest, and the top's registers spread from
3.26 to 4.60 ns. The stage now builds the trees from the port first,
with the clusters detached, cuts the chain of repeaters between the port
and the tree's root, and hangs that root on the trunk's centre. Repeaters
at the root then delay the whole tree until its registers' mean arrival
is within 0.1 ns of the clusters'.

.. table:: Top clock at the slow corner, placement estimate

   ==============================  ==================  ==================
   Figure                          Target              r07
   ==============================  ==================  ==================
   trunk, port to cluster pin      2.0 ns              2.52 ns
   cluster sinks                                       3.64 to 3.93 ns
   top registers                                       3.70 to 3.81 ns
   store memories                                      3.54 to 3.59 ns
   insertion                       5.1 ns or less      3.93 ns
   skew across the hierarchy       0.8 ns or less      0.39 ns
   host_clk registers                                  0.40 ns, 81 sinks
   ==============================  ==================  ==================

The trunk exceeds its share of 2.0 ns, which the plan's clock tree
section gives, by 0.5 ns, and the margin of 1.1 ns takes it.

4 Open
======

After setup and hold repair three groups still miss at the slow corner::

   u_cluster3/rst_n (hbs_cluster)          8.05    8.76   -0.71 (VIOLATED)
   u_registers.jobs_in[10]$_DFFE_PP0P_/RESET_B  10.59  10.80  -0.21 (VIOLATED)
   u_scheduler.fast_tag[4]$_DFF_PP0_/D     10.56   10.69   -0.12 (VIOLATED)

The first two run through chains of 35 to 40 buffers that the repair of
placement laid along the reset nets, from the south-west corner to the
far cluster and across the south half. They need a buffer tree of their
own. Routing, the top's GDS and its sign-off were not run.
