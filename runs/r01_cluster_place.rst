.. ------------------------------------------------------------------
.. r01_cluster_place.rst   first full placement of the hash cluster
.. ------------------------------------------------------------------

=====================================
r01 Hash cluster, first placement
=====================================

1 Run
=====

``make hbs_cluster`` at commit f14a809, eight threads, took the cluster at
full size (three lanes, 42-slot queue, two SRAMs) from synthesis through
the scan swap, grid, global placement, scan stitch and detailed placement.
The whole flow took about 15 seconds of placement time after a 6-second
synthesis.

2 Result
========

The figures below come from the synthesis log and from
``build/hbs_cluster/8_report.rpt``.

.. table:: Cluster figures

   ==========================  ==================  ==================
   Figure                      Plan estimate       r01
   ==========================  ==================  ==================
   synthesized cells           16,000              29,786
   registers                   4,300               7,879
   placed cells                                    35,149
   cell area                   480,000 um2         743,737 um2
   outline                     1,400 x 935 um      1,697.8 x 1,130.2 um
   utilization                 52%                 49.6%
   worst setup slack           -0.37 ns or better  +0.608 ns
   scan chains                 10                  20 of 393 to 394
   ==========================  ==================  ==================

The worst path runs through a lane's feed-forward adder::

   Startpoint: g_lane[1].u_lane.h0[128]$_DFF_P_
   Endpoint: g_lane[1].u_lane.h0[159]$_DFF_P_
                                     0.61   slack (MET)

The flow through the stitched placement was then proved equal to the
RTL by equivalence (``make equivalence``: EQUIVALENT, about 4 seconds),
and the floorplan check passed every item.

3 Diagnosis
===========

The cluster has nearly twice the planned registers, because each lane
keeps a whole prefetched job (768 bits) and the queue keeps a one-job write
buffer (768 bits) and a 42-entry tag store (672 bits). The outline follows
the synthesized area, so it grew with it. Placed utilization is 49.6%, and
the tree and repairs of the later stages are expected to bring it to the
52% target.

4 Open
======

No clock tree, routing, hold repair or GDS was run. The cluster grid has
Metal5 straps only over the SRAMs, because Metal5 straps over the logic
stopped the grid tool (PDN-0179); this departs from the plan's grid and is
open for the layout task.

.. image:: pictures/hbs_cluster_place.png
   :width: 600
