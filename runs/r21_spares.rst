.. ------------------------------------------------------------------
.. r21_spares.rst   first whole build of release 2.0
.. ------------------------------------------------------------------

==============================================================
r21 Both levels with spare islands and rail feeders, sign-off
==============================================================

1 Run
=====

r21 is the first whole build of release 2.0: the RTL with LAST_JOB and the
ID revision cells, the spare stage at both levels and the top's rail
feeders (commit 3426784). Both levels were built with ``make hbs_top
THREADS=6 CPUS=0-5``, and ``make signoff THREADS=7 CPUS=0-6 RUN_NAME=r21``
then wrote the hand-off files, ran ``make measure``, both sign-off runs and
``make measure-layout``. The run was stopped by hand during the TopMetal2
spacing check, once the clock tree, flat timing and grid figures were in,
to give its processors to the release run. The spare check of the final
layouts was run by hand on the same build afterwards.

Earlier runs in the same session on the same stage found three faults,
which commit 3426784 and its parents already fix. Sign-off's netlist
reader stopped on a net and a cell of one name (``spare_0_tie_high``,
commit 0425093). The top's final layout had 73 cells farther than 200 um
from an island, repair and reset buffers on rows that held no cell at
global placement, and the islands now cover every free row (review
finding P2). The repair inside timing-driven placement had put a buffer
between the two stages of the top's reset synchronizer, where the scan
stitch stopped (commit 44a9c02).

2 Verdicts
==========

::

   SIGNOFF FAIL hbs_cluster (not signed off): 28 passed; failed: electrical, rebuilt, record
   SIGNOFF FAIL hbs_top (not signed off): 29 passed; failed: rebuilt, levels, record

The failures and their causes are listed below.

.. table:: Failures of r21

   =======================  ============================================  ==============================
   Item                     Cause                                         Fix
   =======================  ============================================  ==============================
   cluster ``electrical``   ``port_buffers``: scan_in[0] meets logic      commit 909304d: no chain
                            with no buffer between. Its chain began at    starts at a spare flip-flop
                            a spare flip-flop, which is dont_touch, so
                            no port buffer was put before it.
   ``rebuilt``, both        the committed views were 1.0.1's              commit 9ff1fe5 commits the
                                                                          views of the fixed build
   ``record``, both         cell area, power, wire length and synthesis   written anew by the release
                            cells of the new layouts differ from 1.1's    run's ``--record``
                            record
   top ``levels``           the cluster's run failed                      the above
   merged grid (project     a Metal1 rail inside a cluster read 38.93%    commit 33474e9: the clusters'
   check)                   (VSS) and 41.62% (VDD) of the limit, over     own shapes keep the cluster's
                            the 35% meant for the top's shapes            70% in the merged grid
   =======================  ============================================  ==============================

Every other check passed at both levels, DRC and LVS with the spares
among them. ``structure``, ``equiv`` and ``rtl`` took the unpaired spare
flip-flops and the open spare outputs without an ``[[allow]]`` entry.

3 Figures
=========

The table below compares r21 with release 1.1's run r20 (the ECO'd top
and 1.0.1's cluster).

.. table:: r21 against r20

   ==================================  ====================  ====================
   Figure                              r20                   r21
   ==================================  ====================  ====================
   cluster setup, hold                 +0.483, +0.071 ns     +0.374, +0.037 ns
   top setup, hold                     +0.214, +0.078 ns     +0.205, +0.103 ns
   top port skew                       0.108 ns              0.235 ns
   clock insertion, flat               3.894 ns              3.898 ns
   clock skew, flat                    0.471 ns              0.514 ns
   clock skew within a cluster         0.449 ns              0.384 ns
   clock-path slew, slow / fast        0.241 / 0.180 ns      0.278 / 0.196 ns
   cluster power, window               45.99 mW              46.92 mW
   top power, window                   227.53 mW             235.25 mW
   top cell area                       938,827 um2           982,445 um2
   top wire length                     9.37 m                9.88 m
   top worst strap, 125 C limit        64.92% VDD            31.47% VDD
   (with exponent 1)                   (129.9%)              (62.96%)
   top worst via array, tap            15.55%, 29.93%        13.47%, 30.20%
   summed drop at 1.25x, VDD / VSS     0.973 / 0.954%        0.788 / 0.957%
   merged drop at 1.25x, VDD / VSS     0.821 / 0.819%        0.725 / 0.852%
   spare islands, cluster / top        none                  50 / 128
   farthest cell from an island        none                  135.0 / 191.3 um
   spares' share of function cells     none                  1.76% / 2.83%
   longest scan chain                  448                   447
   ==================================  ====================  ====================

The top's worst Metal1 rail falls from 64.92% to 31.47% of the 125 C
limit with the feeders, under the 35% of section 9.1 of the
specification, and to 62.96% with a current exponent of 1. The cluster's
worst rail, which the feeders do not touch, reads 38.92% (VSS), 77.89%
with exponent 1, against the cluster's 70%. Hold in the cluster fell to
+0.037 ns at the fast corner and the top's port skew rose to 0.235 ns,
both within their bars.

4 Not run
=========

The TopMetal2 spacing check and the turnaround and key generation runs on
the final netlists were cut off when the run was stopped, and the spare
check ran by hand. The clock tree and flat timing checks passed. The
release run r23 runs all of them.
