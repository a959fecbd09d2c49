.. ------------------------------------------------------------------
.. r08_cluster_signoff.rst   third sign-off run of the hash cluster
.. ------------------------------------------------------------------

===================================
r08 Hash cluster, sign-off run 3
===================================

1 Run
=====

``signoff run signoff/hbs_cluster.toml --record`` ran on the routed cluster
built from commit bba6b5a, with the cluster's own bench as a second bench
and the core reset's crossing listed. It wrote the main figures to
``runs/signoff.csv``.

2 Result
========

The verdict was::

   SIGNOFF PASS hbs_cluster: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The figures that bear on the targets are listed below.

.. table:: Cluster sign-off figures

   ===============================  ================  ==================
   Figure                           Target            Run 3
   ===============================  ================  ==================
   setup slack, slow corner         0 or more         +0.254 ns
   hold slack, fast corner          0 or more         +0.046 ns
   clock arrival, slow corner       2.0 ns budget     1.467 ns
   router markers, DRC markers      0                 0, 0
   LVS                              clean             10 of 10 items
   static drop                      0.4%              0.091% (see below)
   power, workload                                    47.4 mW
   mutants, all and control         26/30, 14/20      pass, pass
   ===============================  ================  ==================

3 What it does not show
=======================

The static drop is fed at all 22 VDD and 23 VSS TopMetal1 pin shapes of the
cluster, as the note says::

   note: static, with ideal supplies: VDD over its 22 pin shapes on TopMetal1

The plan feeds the cluster only where the top's TopMetal2 straps cross its
TopMetal1 straps, so the 0.091% is optimistic until the sources are set
there. Current density and the merged grid of second review case S2 were
not checked. The control mutants pass with the cluster's own bench; the
top-level bench alone catches 13 of 20, which would fail at a release,
where only the design's own bench counts. Density was not checked by drc.
