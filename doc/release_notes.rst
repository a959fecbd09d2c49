.. ------------------------------------------------------------------
.. release_notes.rst   release notes of Pastorale-HBS 1.0
.. ------------------------------------------------------------------

=================================
Pastorale-HBS release notes, 1.0
=================================

1 Block
=======

Pastorale-HBS is the WOTS+ hash-signature engine of a post-quantum
security coprocessor. It runs XMSS WOTS+ chains over SHA-256 (w = 16, 67
chains) for key generation, signing and verification, with twelve SHA-256
compression lanes in four hardened clusters and 16 SRAMs, in IHP SG13G2 at
136 MHz. Release 1.0 hands the top level ``hbs_top`` to chip integration
as one hardened block of 6,981.12 x 4,363.38 um, with the views of the
cluster ``hbs_cluster`` that it contains. Its ports, clocks, resets, scan,
budgets and power are given in the Pastorale-HBS integration notes.

The figures of these notes come from run r12 and name it. They will be
renewed from the release run, which rebuilds both levels as section 6
describes.

2 Sign-off
==========

Run r12 was ``make signoff`` on a clean clone of commit 04a2c7e. It built
both levels from the frozen RTL (commit 4b75107) to GDS, wrote the
hand-off views, ran the project's own measurements and the whole sign-off
of each level. The later commits change sign-off configuration, the
target of the project's layout measurements, the hand-off step, documents
and records. None changes the RTL, the constraints or a layout stage.

.. table:: Sign-off verdicts of r12

   ===============  =========================================================
   Level            Verdict
   ===============  =========================================================
   ``hbs_cluster``  SIGNOFF PASS, 28 checks passed
   ``hbs_top``      SIGNOFF FAIL on four configuration checks (equiv, rtl,
                    structure, crossings), 26 passed with DRC and LVS clean
   ===============  =========================================================

The four checks of the top failed for want of the listed crossings, the
allowed unread address bits and the held cluster scan inputs. With the
configuration of commits 849bd47 and fc576a7 each passed when run again on
r12's netlists. The top has therefore not yet passed sign-off in one run,
and release 1.0 is not signed off until the release run does.

The hand-off constraints and the committed text views were written by
``make handoff`` of this release's flow on r12's build. The abstracts and
timing views came out byte for byte as r12 wrote them, apart from their
first line, which now names the project's generator. The stand-alone
constraints are new, and ``make handoff`` found each of them equal to the
committed constraints on r12's netlists and parasitics. The
``rebuilt`` check of each level's sign-off passed on r12's build, 6 of 6
views each, and was seen to fail on a committed abstract and a constraint
file that were changed.

3 Targets
=========

The figures of r12 against each target of the specification are given
below. Slack is sign-off's, over both modes and the three corners.

.. table:: Figures against the specification's targets (r12)

   ====================================  ======================  ==================================
   Target                                Required                Measured in r12
   ====================================  ======================  ==================================
   key generation, two back to back      25,000 cycles or fewer  23,743 cycles
   turnaround to the dependent job       11 port cycles          9 in every case
   lane interval                         68 cycles               68 in all 8,681 intervals
   cluster setup and hold slack          0 or more               +0.456 ns, +0.043 ns
   top setup and hold slack              0 or more               +0.078 ns, +0.022 ns
   flat setup and hold slack             0 or more               +0.042 ns, +0.022 ns
   cluster clock insertion and skew      2.0 ns, 0.6 ns          1.474 ns, 0.231 ns
   clock insertion, flat                 5.1 ns                  5.218 ns (open)
   clock skew, flat                      0.8 ns                  0.864 ns (open)
   clock skew in a cluster, flat         0.6 ns                  0.346 ns
   cluster static drop, VDD and VSS      0.4%                    0.086%, 0.070%
   top static drop, VDD and VSS          1.2%                    0.571%, 0.590%
   summed static drop, VDD and VSS       1.6%                    0.657%, 0.660%
   merged grid drop, VDD and VSS         1.6%                    0.561%, 0.582%
   current density, worst of any level   56% of the LEF limit    16.8% (a top strap)
   TopMetal2 spacing, plates, edges      no violation            none
   cluster utilization                   52%                     51.4%
   scan chain length                     450 flip-flops          394 cluster, 439 top
   control outputs after reset           none unknown            none
   coverage, lines and branches          90%                     cluster 100%, 99.1%;
                                                                 top 99.8%, 99.4%
   mutants killed, all and control       26 of 30, 14 of 20      cluster 30, 19; top 26, 19
   DRC and LVS                           clean                   clean at both levels
   ====================================  ======================  ==================================

The top draws 230.6 mW at the slow corner on its workload run, and a
cluster 47.0 mW on its own (sign-off, r12).

4 Deliverables
==============

The text views of both levels are committed under ``handoff/``. The GDS,
routed netlists and parasitics are delivered from ``make handoff`` and
not committed. The table gives r12's files, which ``make handoff`` also
lists in ``build/handoff/SHA256SUMS``.

.. table:: Built hand-off files of r12

   ================================  ===========  ================================================================
   File                              Bytes        SHA-256
   ================================  ===========  ================================================================
   ``hbs_top/hbs_top.gds``           166,198,230  da415f43867b0d88167061b8358e943e641de4415534b8dff868a101bd8232be
   ``hbs_top/hbs_top.v``             21,362,707   31be244b639ad245ad37c6e1eb02b27f4bb40b898b89eb71003894941a6abbcb
   ``hbs_top/hbs_top.spef``          26,458,283   a91edeae41aa774458d4285b7515ec55343a13cd947bb95d3cfbf0b8b63b943b
   ``hbs_cluster/hbs_cluster.gds``   51,002,576   56e61285f0fc13269e7a21e77b0ed699f68b59a7673f06699fe6da5f2aaa0908
   ``hbs_cluster/hbs_cluster.v``     8,153,243    db094912798fd1ab73c165688bb80ba1dd23f16e1ce394ef948f43e5e912fab0
   ``hbs_cluster/hbs_cluster.spef``  17,833,158   7b4902345bc7b3ab0522b239d7e54575e832029b6bcfd17d8a527482cca799c0
   ================================  ===========  ================================================================

The final stage and the GDS merge were run twice more from r12's
databases to see whether the build writes these files identically. The
netlists, parasitics and final DEFs came out byte for byte as r12's. The
GDS files did not: each write stamps the time into the library and into
every cell's header record (207 in the cluster, 427 in the top), so the
SHA-256 of a GDS changes on every build. With those time stamps set to
zero the three writes of each level were equal. A GDS is therefore
identified by the release run's SHA-256 only, and not by rebuilding it.

5 Open items
============

The items below are open in release 1.0. The first two are listed in
sign-off as not yet met.

- Clock insertion flat over both levels is 5.218 ns against 5.1 ns, and
  flat skew 0.864 ns against 0.8 ns (``tests/clock_tree``, r12). The trunk
  takes about 2.7 ns against its 2.0 ns share. A change that spaces its
  repeaters and sets the top's sinks inside the clusters' window gave
  3.2 ns of insertion in the layout flow but failed sign-off's port skew
  (0.594 ns against 0.5 ns), so it is not in this release.
- The top has not passed sign-off in one run (section 2).
- The GDS is not written byte for byte alike from the same database
  (section 4).

6 Rebuild
=========

A release is rebuilt from a clean clone with the commands below. The
first builds both levels from the RTL, writes and checks the hand-off
views, and signs both levels off. The run whose figures become the record
passes ``--record`` to sign-off.

::

   make signoff SIGNOFF_ARGS=--record
   make handoff-commit

``make handoff-commit`` copies the text views of that rebuild into
``handoff/``, where they are committed with the run's record. Sign-off's
``rebuilt`` check then holds the committed views to every later rebuild.
A rebuild that changes the layout therefore fails that check until its
views are committed, and its ``rebuilt`` check is run again. The figures
of these notes and of the integration notes are renewed from the same
run, the table of section 4 from ``build/handoff/SHA256SUMS`` and the pin
map of the integration notes by ``make pin-map``.
