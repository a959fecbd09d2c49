.. ------------------------------------------------------------------
.. release_notes.rst   release notes of Pastorale-HBS 1.0.1
.. ------------------------------------------------------------------

===================================
Pastorale-HBS release notes, 1.0.1
===================================

1 Block
=======

Pastorale-HBS is the WOTS+ hash-signature engine of a post-quantum
security coprocessor. It runs XMSS WOTS+ chains over SHA-256 (w = 16, 67
chains) for key generation, signing and verification, with twelve SHA-256
compression lanes in four hardened clusters and 16 SRAMs, in IHP SG13G2 at
136 MHz. Release 1.0.1 hands the top level ``hbs_top`` to chip integration
as one hardened block of 6,981.12 x 4,363.38 um, with the views of the
cluster ``hbs_cluster`` that it contains. Its ports, clocks, resets, scan,
budgets and power are given in the Pastorale-HBS integration notes.

The figures of these notes come from the release run r17 and name it.

2 Changes since 1.0
===================

Release 1.0 is commit 3f5625b, signed off by run r16, and stays buildable
from that commit with the command of section 6. Release 1.0.1 is commit
d25aef8. The RTL is unchanged (commit 4b75107), and so are the layouts:
r17 rebuilt both levels byte for byte as r16, GDS, netlists and
parasitics included. The changes correct two grid figures on which the
hand-off's acceptance rests, and one comment.

- Workload power over the sustained peak. Release 1.0 took sign-off's
  power over each bench's whole workload run, start and drain included.
  Each bench now prints the start and end of its saturated window, every
  lane busy, and both sign-off configurations name them as the power's
  window. The top bench finds the window by reading COMPRESSIONS at the
  register port, so that the run on the final netlist measures it too.
  The block's power rose from 225.4 mW to 227.3 mW (0.8%), a cluster's
  from 45.58 mW to 45.99 mW (0.9%). The windows are 2.50 to 342.39 us of
  the top's 344.7 us run and 1.35 to 173.47 us of the cluster's 175.2 us:
  every lane stays busy nearly all of each run. Release 1.0's figure of
  7.7 to 165.4 us for the sustained part was a fixed margin inside the
  first key generation, not a measure.
- Current limit at 125 C. Release 1.0 applied the kit's DC limits, given
  for 105 C, unchanged to the 125 C currents. The project now derives the
  limit at 125 C by Black's equation (current exponent 2, activation
  energy 0.9 eV, both with their reasons in the Pastorale-HBS
  specification, section 9) as 0.4997 times the kit's value, an
  estimate, and ``tests/grid`` judges every strap, via array and tap of
  each level and of the merged grid against 70% of it at 1.25 times the
  window's power. The worst, a Metal1 rail of the top, reads 64.9% of the
  125 C limit (32.4% of the kit's value), so the grid is unchanged.
- The comment above the clock-path limit in the constraints, and in the
  committed hand-off constraints, gives the specification's 1.5 mm trunk
  stages in place of an earlier trial's 2 mm.
- ``make measure`` runs the floorplan checks of both levels, so that the
  release run records the plain channels between clusters (29.76 um,
  against 30 um or narrower).

3 Sign-off
==========

Run r17 was ``make signoff THREADS=7 CPUS=4-10 SIGNOFF_ARGS=--record`` on
a clean clone of commit d25aef8 with an empty ``HOME``. It built both
levels from the frozen RTL (commit 4b75107, unchanged since) to GDS, wrote
and checked the hand-off views, wrote the supply sources again and found
them equal to the committed ones, and ran the project's measurements, the
whole sign-off of each level with ``--record`` and the measurements on the
final layouts and netlists.

.. table:: Sign-off verdicts of release 1.0.1

   =================================  ===================================================
   Run                                Verdict
   =================================  ===================================================
   ``hbs_cluster``, r17               SIGNOFF PASS hbs_cluster: 29 passed; not
                                      applicable: lock, frozen, levels, faults, record
   ``hbs_top``, r17                   SIGNOFF PASS hbs_top: 30 passed; not applicable:
                                      lock, frozen, faults, record
   ``hbs_cluster``, ``--release``     SIGNOFF PASS hbs_cluster: 30 passed; not
                                      applicable: lock, frozen, levels, faults
   ``hbs_top``, ``--release``         SIGNOFF PASS hbs_top: 31 passed; not applicable:
                                      lock, frozen, faults
   =================================  ===================================================

Both levels passed every check that applies, DRC and LVS among them, and
the top took the clusters as black boxes on the strength of the cluster's
passing run in the same build. ``signoff run --release`` then ran on each
level in the same clone, after the recorded run, and passed with the
recorded figures compared. The checks that did not apply compare with the
locked limits, which a clone outside the project's workspace cannot
reach (the limits files are the locked ones, and continuous integration
compares them), with frozen files, of which the
configuration names none, with listed faults, of which there are none,
and with recorded figures, which ``--record`` wrote to the table of runs
without comparing them. In the cluster the check of contained levels has
no hardened block to judge.

``make handoff`` of r17 wrote the views, and its check found each
stand-alone constraint file equal to the committed constraints on r17's
netlists and parasitics. The ``rebuilt`` check of each level passed, 6 of
6 views each, so the text views committed at d25aef8 are exactly those of
this rebuild.

3 Targets
=========

The figures of r17 against each target of the specification are given
below. Slack is sign-off's, over both modes and the three corners, unless
the flat timing over both levels is named. Drop and power are over the
benches' saturated windows, and current shares are of the DC limit at
125 C, with the kit's 105 C value in brackets.

.. table:: Figures against the specification's targets (r17)

   ====================================  ======================  ==================================
   Target                                Required                Measured in r17
   ====================================  ======================  ==================================
   key generation, two back to back      25,000 cycles or fewer  23,743 cycles
   turnaround to the dependent job       11 port cycles          9 in every case
   lane interval                         68 cycles               68 in all 8,681 intervals
   cluster setup and hold slack          0 or more               +0.483 ns, +0.071 ns
   top setup and hold slack              0 or more               +0.214 ns, +0.078 ns
   flat setup and hold slack             0 or more               +0.254 ns, +0.094 ns
   clock insertion, flat                 5.1 ns                  3.894 ns
   trunk to the cluster clock pins       2.0 ns                  1.919 ns
   cluster's own tree, from its pin      2.1 ns share            2.009 ns
   clock skew, flat                      0.8 ns                  0.471 ns
   clock skew in a cluster, flat         0.6 ns                  0.449 ns
   clock transition, every clock net     0.30 ns                 0.241 ns
   register clock pins, typical          150 ps                  108 ps top, 106 ps cluster
   port skew, slow corner                0.5 ns                  0.099 ns top, 0.135 ns cluster
   cluster static drop, VDD and VSS      0.4%                    0.115%, 0.102%
   top static drop, VDD and VSS          1.2%                    0.663%, 0.660%
   summed static drop, VDD and VSS       1.6%                    0.778%, 0.762%
   merged grid drop, VDD and VSS         1.6%                    0.656%, 0.654%
   current density at 1.25 times power   70% of the 125 C limit  64.9% (32.4%), a top Metal1 rail
   plain channels between clusters       30 um or narrower       29.76 um, three channels
   TopMetal2 spacing, plates, edges      no violation            none
   cluster utilization                   52%                     50.8%
   scan chain length                     450 flip-flops          394 cluster, 439 top
   control outputs after reset           none unknown            none
   coverage, lines and branches          90%                     cluster 100%, 99.1%;
                                                                 top 99.8%, 99.4%
   mutants killed, all and control       26 of 30, 14 of 20      cluster 30, 19; top 26, 19
   DRC and LVS                           clean                   clean at both levels
   ====================================  ======================  ==================================

The key generation figure is that of sign-off's workload run and of the
final netlists alike. On the final netlists of both levels
(``tests/netlist_keygen``, r17) the second key generation ended 46,647
cycles after its first descriptor beat, all 538 chain-end beats equalled
the model's, every one of the 7,909 saturated lane intervals took 68
cycles, and no control output was unknown after reset. Its 143 free
F1-last jobs turned around in 9 port cycles. Two F1-last jobs that the
younger context's queue rule held took up to 19 cycles and are not
judged (Pastorale-HBS specification, section 3.4), and the chain value
and MASK cases did not occur there. The turnaround cases, run on the RTL,
on the netlist after detailed placement and on the final netlist, gave
9 port cycles in each of their 1, 2 and 203 free jobs of the chain value,
MASK and F1 cases, and 68 cycles in all 8,681 lane intervals.

The top draws 227.3 mW at the slow corner over its workload run's
saturated window, and a cluster 45.99 mW over its own (sign-off, r17);
over the whole runs the same layouts drew 225.4 mW and 45.58 mW (r16).
The plain channels between the clusters are 29.76 um each (floorplan
check of r17, against 30 um or narrower).

4 Deliverables
==============

The text views of both levels are committed under ``handoff/``. The GDS,
routed netlists and parasitics are delivered from ``make handoff`` and
not committed. The table gives r17's files, which ``make handoff`` also
lists in ``build/handoff/SHA256SUMS``; they are release 1.0's (r16) byte
for byte.

.. table:: Built hand-off files of r17

   ================================  ===========  ================================================================
   File                              Bytes        SHA-256
   ================================  ===========  ================================================================
   ``hbs_top/hbs_top.gds``           166,732,460  5c3540a3a4f976f1948ef0246bae1caacac619f453c43d27fdca695e0e5c35ef
   ``hbs_top/hbs_top.v``             21,445,460   45ac060e70ec0d92d05084ee112c9efa0f72454ca511e11f78206e3c77193d25
   ``hbs_top/hbs_top.spef``          32,766,645   6c6f336d606df4ed102072f38fc17aeb28358386bd2cbf6d902fd57c212a8657
   ``hbs_cluster/hbs_cluster.gds``   51,874,594   647daddde5575ec340da65b948fc114d22e8dda5b4e5a93d75d2840c223e74a8
   ``hbs_cluster/hbs_cluster.v``     8,148,924    ada930176fa2d3b87b684d13ae6b9aecb9d69ce2c78cfe080e9ca798e03dd3ec
   ``hbs_cluster/hbs_cluster.spef``  19,585,897   e2e653a3fde50cb32f0f5b3190f048c68550a7ca6454e8213be5306ac23fbb12
   ================================  ===========  ================================================================

The GDS is written without time stamps. Both levels' final DEF, netlist,
parasitics and GDS of r17 are byte for byte those of r16, two clean
clones of commits whose layout sources differ only in a comment of the
constraints, built on 7 processors each. A second clean clone of
d25aef8, built on 4 processors, gave both levels' final DEF, netlist and
GDS and the cluster's timing views byte for byte as r17 (run r17,
section 4).

5 Open items
============

Both levels passed sign-off in r17, and every project check of the run
passed. Nothing is open beyond the weaknesses below, whose figures the
integration notes give in section 10:

- The cut layers' DC limits are read per via, since the kit's LEF gives
  them without a unit.
- The DC limit at 125 C is an estimate from the kit's 105 C values by
  Black's equation. The worst Metal1 rail of the top reads 64.9% of it at
  1.25 times the power, 5.1 points under the 70% limit; with a current
  exponent of 1 in place of 2 it would read 130%.
- The hold slack at sign-off is a few tens of picoseconds in both
  levels.

Sign-off noted what it did not check, as listed below.

- DRC did not check density, and at the top, with over 10,000 cells, the
  kit's extra rules were not run.
- The top's comparison with the RTL rests 7 of its 23,100 compare points
  (``u_digits.part_sum`` among them) on 20,000 random cycles instead of a
  proof.
- Power leaves out glitches, since the activity comes from a run without
  cell delays.
- Four of the top's 30 mutants and one of each level's 20 control mutants
  survived, within the targets.

6 Rebuild
=========

A release is rebuilt from a clean clone with the command below. It builds
both levels from the RTL, writes and checks the hand-off views, signs both
levels off and runs the project's measurements, and it fails if any step
does. The run whose figures become the record passes ``--record`` to
sign-off, and ``THREADS`` and ``CPUS`` set the threads and processors.

::

   make signoff SIGNOFF_ARGS=--record

Release 1.0 is rebuilt the same way from a clean clone of its commit
3f5625b, and release 1.0.1 from d25aef8.

Sign-off's ``rebuilt`` check holds the committed text views to every
rebuild, so a change that alters the layout fails that check until its
views are committed. After such a change the command below copies the
rebuilt text views into ``handoff/``, where they are committed with the
run's record, and the ``rebuilt`` check is run again.

::

   make handoff-commit

The figures of these notes and of the integration notes are renewed from
the same run, the table of section 4 from ``build/handoff/SHA256SUMS``
and the pin map of the integration notes by ``make pin-map``.
