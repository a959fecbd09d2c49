.. ------------------------------------------------------------------
.. r15_top_clock_tree.rst   redesign of the top's clock tree
.. ------------------------------------------------------------------

=========================================
r15 Top level, clock tree redesigned
=========================================

1 Runs
======

The tree was redesigned in trials on one placement of the top (the
detailed placement of the 2 mm trunk trial that followed run r12, on
r12's cluster),
each run from the clock stage through the routed repair and the final
stage, with ``signoff run signoff/hbs_top.toml --only
slack,electrical,clocks`` on the result. The worst clock-network slew at
the slow corner was read with ``tests/clock_tree/tree.tcl`` on sign-off's
parasitics. The design was then built whole from the RTL on commit a2760ba
(``make hbs_cluster cluster-views hbs_top handoff-files``), with the
cluster's memory ties of run r13, and judged by the whole sign-off of the
top. The last fix was built the same way on commit 3f5625b and judged by
the same three sign-off groups; the release run r16 then rebuilt that
commit from a clean clone.

2 Causes
========

Run r12 missed flat insertion (5.218 ns) and flat skew (0.864 ns), and
the earlier trial with the trunk's repeaters 2 mm apart missed sign-off's
port skew (0.594 ns). Four causes were found in the trials' reports.

- Each clock gate of the RTL drove 32 to 265 registers spread over up to
  1.5 mm. Below the gate its subtree carried the clock across that span,
  and routed it came out 0.6 ns later than estimated: one such net was
  routed over 3,493 um for a half perimeter of 1,337 um and carried
  0.531 pF against 0.114 pF estimated. The routed top sinks spread from
  2.895 to 3.911 ns, against 2.68 to 2.97 ns at the clock stage.
- The flow's estimates gave each via 2 ohm and its extraction used the
  rules file's, while sign-off reads the kit LEF's 20 ohm a cut. A
  cluster-to-top path (``u_cluster3/ret_tag[5]`` to
  ``u_scheduler.fast_valid``) read +0.52 ns in the flow and -0.186 ns at
  sign-off, its driving net 726 ohm in the flow's parasitics and 2,722 ohm
  in sign-off's, and the flow had delayed the clusters by two buffers to
  centre windows that sign-off did not see.
- Trunk stages of 2 mm on double-width Metal5 gave edges of 0.47 ns at
  sign-off's slow extraction, over the new 0.30 ns clock-path limit.
- Weak cells (sg13g2_buf_2, inv_2) inside gated subtrees and leaf nets
  detoured by the router left single pins with slow edges: 0.34 ns at the
  slow corner at a leaf buffer, and 204 ps and then 161 ps at typical at
  a register clock pin, against sign-off's 150 ps.

3 Fixes
=======

The tree is now as section 8.2 of the Pastorale-HBS specification gives
it: clock gates copied beside their registers, the trunk on 0.80 um Metal5
and 3.28 um TopMetal1 with repeaters 1.5 mm apart, the tree built from
sg13g2_buf_4 and stronger to 0.22 ns edges in leaves within 300 um, a
routed length bound on every clock net, the windows set again on the
routed tree, and slow clock drivers made stronger there. The flow takes
the LEF's via resistance in its estimates and extraction.

.. table:: Trials on one placement (top alone, sign-off's slow corner)

   =====================  =========  ========  =========  ==========  ==========  ===================
   Trial                  Setup      Hold      Port skew  Pin slew,   Worst net   Result
                                                          typical     slew, slow
   =====================  =========  ========  =========  ==========  ==========  ===================
   2 mm trunk, window     +0.045     +0.038    0.594      n/a         n/a         port skew fails
   gate copies, routed    -0.186     +0.019    0.366      127 ps      n/a         setup fails
   windows
   LEF via resistance     +0.237     +0.089    0.153      124 ps      0.47        trunk edge over
   1.5 mm wide trunk      +0.288     +0.099    0.183      204 ps      n/a         pin slew fails
   routed length bound    +0.290     +0.099    0.168      123 ps      0.34        leaf edge over
   0.22 ns aim            +0.361     +0.099    0.178      124 ps      0.32        leaf edge over
   300 um leaves          +0.301     +0.096    0.145      114 ps      0.22        pass
   =====================  =========  ========  =========  ==========  ==========  ===================

4 Whole build of a2760ba
========================

The design built from its RTL in about 17 minutes on eight processors.
The top's flow reported::

   final, slow corner: setup 0.530 ns, tns 0.000 ns, hold 0.332 ns
   final, fast corner: setup 2.615 ns, tns 0.000 ns, hold 0.120 ns
   routed: top sinks 3.115 to 3.680 ns, cluster sinks 3.097 to 3.518 ns

The whole sign-off of the top ended::

   FAIL  clocks  14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 160.79 ps (at most 150), u_intake.g_context[0].tree[7]$_DFF_PP0_/CLK; 1 of 6688 pins over
   FAIL  drc     3 of 4 items passed
         fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid ...' at (5994.48, 2481.58) in hbs_top ...
   FAIL  levels  0 of 1 items passed
         fail hbs_cluster: no run of its own has judged this GDS
   SIGNOFF FAIL hbs_top (not signed off): 26 passed; failed: drc, lvs, clocks, levels, record

Setup was +0.045 ns and hold +0.092 ns, port skew 0.324 ns and the top's
own skew 0.551 ns. The cluster's own sign-off of the same build had been
stopped, because memory ran short with three sign-off runs at once and the
release run was to judge the identical cluster. Without a passing run of
its own the cluster was not black-boxed at the top: the kit's SRAM models
inside it were checked flat, where their own pin shapes lie 1 nm off the
drawing grid (cell RM_IHPSG13_1P_BLDRV), and LVS compared the cluster too.
``drc``, ``lvs``, ``levels`` and ``record`` (the power without the
clusters' share) failed for that reason alone. The clock-pin slew was a
real miss: the pin's net was driven by a sg13g2_buf_2 over 332 um of wire.

5 Last fix, commit 3f5625b
==========================

The tree takes sg13g2_buf_4, buf_8 and buf_16 only, and the routed step
makes a driver one size stronger where a load sees an edge over 0.20 ns
at the slow corner (one driver was, and one clock gate copy, which has no
stronger size, was left). Sign-off's three groups then passed::

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed

.. table:: Before and after, top level

   ==================================  ============  ============  ============
   Figure                              r12           a2760ba       3f5625b
   ==================================  ============  ============  ============
   setup, slow                         +0.078 ns     +0.045 ns     +0.214 ns
   hold, fast                          +0.022 ns     +0.092 ns     +0.078 ns
   port skew                           0.419 ns      0.324 ns      0.099 ns
   register clock-pin slew, typical    n/a           161 ps        108 ps
   worst clock-net slew, slow          0.734 ns      0.361 ns      0.241 ns
   cluster clock pins, slow            3.03 ns       n/a           1.90 ns
   top's sinks, slow                   4.37-5.22 ns  n/a           3.50-3.80 ns
   ==================================  ============  ============  ============

The flat figures over both levels are those of the release run r16.

6 Not checked here
==================

The trials ran on one placement only and judged three sign-off groups. DRC,
LVS and the other groups of the last fix, and the flat clock figures, were
left to the release run, which rebuilt the same commit.
