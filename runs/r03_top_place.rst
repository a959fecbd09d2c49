.. ------------------------------------------------------------------
.. r03_top_place.rst   first full placement of the top level
.. ------------------------------------------------------------------

================================
r03 Top level, first placement
================================

1 Run
=====

``make hbs_top`` at commit f14a809, eight threads, placed the top on the
placed cluster's abstract (LEF and one Liberty view a corner, each written
in its own session) with 88 scan chains.

2 Result
========

The figures below come from ``build/hbs_top/8_report.rpt``.

.. table:: Top-level figures

   ==========================  ==================  =====================
   Figure                      Plan estimate       r03
   ==========================  ==================  =====================
   synthesized cells           12,000              32,824
   registers                                       6,640
   placed cells                                    46,004
   cell area                                       775,768 um2
   outline                     5,800 x 3,625 um    6,981.1 x 4,363.4 um
   worst setup slack           -0.37 ns or better  +0.165 ns
   scan chains                 14                  88, longest 438
   ==========================  ==================  =====================

The worst path enters at ``end_ready`` on the east edge and crosses the
die to the job-cycle counter::

   Startpoint: end_ready (input port clocked by clk)
   Endpoint: finish_low[13]$_DFFE_PP0P_
                                     0.16   slack (MET)

The early sign-off (``make hbs_top-early``) read the stitched placement
with SIGNOFF PARTIAL, its best verdict: lock, sdc, constrained and
exceptions passed.

3 Open
======

The picture shows the macros and keep-outs; at the scale of the whole die
the standard cells, which lie in the band under the clusters and around
the store, are not drawn. The top's own logic is 2.7 times the plan's
12,000 cells, most of it in the scheduler's per-chain state (about 90 cells
a chain over 134 chains). The grid reports 256 missing Metal4 to TopMetal1
vias on the turned SRAMs (PDN-0110), although both supply nets pass the
connection check. No clock tree, routing or GDS was run.

.. image:: pictures/hbs_top_place.png
   :width: 600
