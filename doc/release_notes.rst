.. ------------------------------------------------------------------
.. release_notes.rst   release notes of Pastorale-HBS 2.0
.. ------------------------------------------------------------------

=================================
Pastorale-HBS release notes, 2.0
=================================

1 Block
=======

Pastorale-HBS is the WOTS+ hash-signature engine of a post-quantum
security coprocessor. It runs XMSS WOTS+ chains over SHA-256 (w = 16, 67
chains) for key generation, signing and verification, with twelve SHA-256
compression lanes in four hardened clusters and 16 SRAMs, in IHP SG13G2 at
136 MHz. Release 2.0 hands the top level ``hbs_top`` to chip integration
as one hardened block of 6,981.12 x 4,363.38 um, with the views of the
cluster ``hbs_cluster`` that it contains. Its ports, clocks, resets, scan,
budgets and power are given in the Pastorale-HBS integration notes.

Release 2.0 is built from commit 33474e9 by run r23, in which both levels
gave SIGNOFF PASS with the lock compared and again with the release bars.
Two items stay open (section 6): a rail of the top's grid over the 35%
current target, and the kit's extra DRC rules on the top's GDS, which have
not run to the end. Until both are closed, 2.0 is not signed off as the
next tape-out base. The figures of these notes come from r23 and name it,
unless another run is named.

2 Changes since 1.1
===================

2.1 LAST_JOB in the RTL, ID revision 3
--------------------------------------

Release 1.1 added the core register LAST_JOB as a functional ECO on the
routed 1.0.1 top, with the RTL and bench changes as patches. Release 2.0
is the next tape-out base, so the change is folded into ``rtl/`` and
``tb/`` as ordinary source, with every check of the 1.1 bench kept, and
both levels are laid out again from the RTL. The register map is 1.1's.
ID reads 0x48425303 (revision 3), so that software and test can tell 2.0
silicon from 1.1 (Pastorale-HBS interface specification, section 5.2).
ID bits 7:0 come from ``hbs_revision``, a tie-high and a tie-low cell for
each bit, placed side by side beside the bit's reader, so that a later
revision is set in metal and vias alone.

The ECO of release 1.1 (``eco/``, its flow, sign-off configuration and
views) has left the tree, since its base no longer stands in ``rtl/``.

2.2 Spare cells
---------------

A later fix after tape-out should need new metal and vias only. Both
levels therefore carry islands of 13 spare cells (two scan flip-flops
with reset, two NAND2, two NOR2, two inverters, a MUX2, an AOI21 or
OAI21, a BUF4 and their own tie-high and tie-low), placed by a flow stage
after global placement on a staggered grid over the standard-cell area,
with every input tied through the island's ties and the flip-flops on
``clk`` leaves and in the scan chains (Pastorale-HBS specification,
section 11). Every function cell stands within 150 um of an island in the
cluster and within 200 um at the top, so that one spare stage over the
longest wire of an island's reach costs 0.3 to 0.8 ns at the slow
corner, by cell. The table below gives r23's islands.

.. table:: Spare islands of r23

   ===============================  ==============  ==============
   Figure                           Cluster         Top
   ===============================  ==============  ==============
   islands                          50              124
   spare cells                      650             1,612
   spare flip-flops                 100             248
   share of the function cells      1.75%           2.71%
   farthest function cell           135.0 um        189.7 um
   spares' power over the window    0.49 mW         1.16 mW
   ===============================  ==============  ==============

The islands cost 3.11 mW over the block, 1.3%, of the workload power and add two clock
pins each to the trees. ``tests/spares`` measures them on each final
layout and fails where the specification's figures are not met.

2.3 Rail feeders at the top
---------------------------

In 1.x the worst current of the grid was a Metal1 rail of the top at
64.9% of the DC limit at 125 C derived with a current exponent of 2,
which would read 130% with an exponent of 1. Two 2.0 um TopMetal1 feeders
of each net now stand between the top's main straps, so that no rail
carries current more than 33.6 um to its via stack (Pastorale-HBS
specification, section 9.1). Outside the store every
rail of the top stays under 33% of the limit, but a rail in the 30 um gap
between the store's first two SRAM pairs reads 36.16% (72.35% with
exponent 1), over the 35% (70%) target, since the gap's rows reach one
feeder of each net only. Every via array and tap of the top stays within
the target (13.22% and 30.40%).

2.4 Floorplan kept
------------------

The outlines, pins, pin order and supply taps of both levels are 1.1's,
so the chip's floorplan and grid take the block unchanged. ``make
views-compare`` compares the hand-off abstracts with release 1.1's, and
in r23 the outline and every one of the cluster's 467 and the top's 393
pins were equal in name, direction, use, layers and shapes. Utilization
of the cluster is 51.56% with spares counted, against the
specification's 52%.

2.5 Bench, proofs and checks
----------------------------

- The top's bench expects ID 0x48425303 and keeps the 1.1 bench's checks
  of LAST_JOB, the corrected ``job_ready`` rule and the intake waits. The
  start stamp runs (``make bench-stamp``, in CI) catch a stuck bit of
  the job start stamp's upper half, which needs 2^27 cycles from the
  ports (``make bench-stamp-ports``, by hand).
- Mutants 10 and 11 (a row of a lane's next-job buffer clocked on the
  falling edge) and 93 (``row_final`` without reset), which earlier
  benches left as equivalent by reading the RTL, are proved equal to the
  design at the ports of ``hbs_lane`` and ``hbs_end_output`` by
  sequential equivalence proofs (``make mutant-proofs``). Mutant 106 stays
  a survivor with a written argument.
- The grid check holds the top to 35% of the current limit with exponent
  2 and 70% with exponent 1 and gives every figure at both exponents.

3 Sign-off
==========

Run r23 was ``make signoff THREADS=6 CPUS=0-5 RUN_NAME=r23
SIGNOFF_ARGS=--record`` on a clean clone of commit 33474e9 with an empty
``HOME`` and an empty build folder, placed where sign-off compares the
project with the locked limits. It built both levels from the RTL to GDS,
wrote and checked the hand-off files, compared the abstracts with release
1.1's, found the supply sources equal to the committed ones, ran ``make
measure``, the mutant proofs, the sign-off of both levels with
``--record`` and ``make measure-layout``. ``signoff run --release`` then
ran on each level in the same clone.

.. table:: Sign-off verdicts of release 2.0 (r23)

   ==============================  ===================================================
   Run                             Verdict
   ==============================  ===================================================
   ``hbs_cluster``, ``--record``   SIGNOFF PASS hbs_cluster: 30 passed; not
                                   applicable: frozen, levels, faults, record
   ``hbs_top``, ``--record``       SIGNOFF PASS hbs_top: 31 passed; not applicable:
                                   frozen, faults, record
   ``hbs_cluster``, ``--release``  SIGNOFF PASS hbs_cluster: 31 passed; not
                                   applicable: frozen, levels, faults
   ``hbs_top``, ``--release``      SIGNOFF PASS hbs_top: 32 passed; not applicable:
                                   frozen, faults
   ==============================  ===================================================

Both levels passed every check that applies, DRC, LVS, equivalence with
the spares, the gate-level bench and ``rebuilt`` (6 of 6 views at each
level) among them, and ``lock`` passed at both. The spares needed no
``[[allow]]`` entry: ``structure`` takes their open outputs and tied
inputs, and ``equiv`` and ``rtl`` leave the unpaired spare flip-flops,
whose outputs reach only scan inputs held by ``scan_en``, out of the
comparison. Of the project's checks, every one passed but the top's
current density (section 6).

4 Targets
=========

Slack is sign-off's, over both modes and the three corners, unless the
flat timing over both levels is named. Drop and power are over the
benches' saturated windows, and current shares are of the DC limit at
125 C with exponent 2 and, in brackets, with exponent 1. The 1.1 column
gives release 1.1's figures (the ECO'd top with 1.0.1's cluster).

.. list-table:: Figures of release 2.0 against the specification's targets and release 1.1
   :header-rows: 1
   :widths: 24 18 36 22

   * - Target
     - Required
     - 2.0 (r23)
     - 1.1 (r20)
   * - cluster sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks, lock compared, recorded; release bars passed (31)
     - SIGNOFF PASS, 30 checks
   * - top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks, lock compared, recorded; release bars passed (32); DRC and LVS clean
     - SIGNOFF PASS, 32 checks (ECO'd top)
   * - key generation, two back to back
     - 25,000 cycles or fewer for the first
     - 23,743 on the RTL (46,647 for both); on the final netlists of both levels 23,743 (46,647), all 538 chain-end beats equal to the model's
     - 23,743 (46,647)
   * - turnaround, last result to the dependent job
     - 11 port cycles (14 lane to queue)
     - 9 in every case, on the RTL and the placed and the final netlists
     - 9
   * - lane interval
     - 68 cycles
     - 68 in all 8,681 saturated intervals
     - 68
   * - cluster setup and hold
     - 0 or more
     - +0.564 ns, +0.084 ns
     - +0.483 ns, +0.071 ns
   * - top setup and hold
     - 0 or more
     - +0.196 ns, +0.078 ns
     - +0.214 ns, +0.078 ns
   * - flat setup and hold, both modes and corners
     - 0 or more
     - +0.123 ns, +0.078 ns
     - +0.254 ns, +0.094 ns
   * - clock insertion, flat over both levels
     - 5.1 ns
     - 3.779 ns
     - 3.894 ns
   * - clock skew, flat over both levels
     - 0.8 ns
     - 0.456 ns
     - 0.471 ns
   * - clock skew within a cluster
     - 0.6 ns
     - 0.329 ns
     - 0.449 ns
   * - clock-path transition, every clock net, both modes, slow and fast
     - 0.30 ns (constraints)
     - 0.282 ns slow, 0.187 ns fast
     - 0.241 ns, 0.180 ns
   * - register clock-pin slew at typical
     - 150 ps (sign-off)
     - cluster 110 ps, top 108 ps
     - top 112 ps
   * - port skew
     - 0.5 ns (sign-off, with macros)
     - cluster 0.110 ns, top 0.153 ns
     - top 0.108 ns
   * - workload power, saturated window (every lane busy)
     - none
     - 236.80 mW over 2.50 to 342.39 us; cluster 47.32 mW over 1.35 to 173.47 us
     - 227.53 mW; cluster 45.99 mW
   * - static drop, summed over both levels, at 1.25 times the window's power
     - 2% per rail
     - 0.852% VDD, 0.809% VSS
     - 0.973%, 0.954%
   * - merged grid, fed only at the ten taps, at 1.25 times the power
     - 2% drop
     - 0.725% VDD, 0.704% VSS
     - 0.821%, 0.819%
   * - current density of the top at 1.25 times the power, exponent 2 (exponent 1)
     - 35% (70%) of the 125 C limit
     - strap 36.16% (72.35%), over; via array 13.22% (26.45%); tap 30.40% (60.83%)
     - strap 64.92% (129.9%), via 15.55%, tap 29.93%
   * - current density of the cluster at 1.25 times the power
     - 70% of the 125 C limit
     - strap 32.48% (65.00% with exponent 1), via 7.72%, tap 19.20%
     - strap 32.92%
   * - spare islands: reach, share
     - 150 um cluster, 200 um top; 1 to 2.5% cluster, 1 to 3% top
     - cluster 50 islands, farthest cell 135.0 um, 1.75%; top 124 islands, 189.7 um, 2.71%
     - none
   * - ID revision tie pairs
     - beside their readers, fixed
     - 8 of 8
     - none
   * - plain channels between clusters
     - 30 um or narrower
     - 29.76 um, all three
     - 29.76 um
   * - TopMetal2 spacing (TM2.bR), plates, edges, feed points, drawing grid
     - none
     - none
     - none
   * - cluster utilization
     - 52%
     - 51.56% with spares
     - 50.8%
   * - outlines and pins
     - release 1.1's
     - equal, 467 cluster and 393 top pins (``make views-compare``)
     - none
   * - coverage
     - 90% lines and branches
     - cluster 100% and 99.1%, top 99.8% and 99.4%
     - top 99.8%, 99.4%
   * - mutants
     - 26 of 30, 14 of 20 control
     - cluster 30 and 19, top 29 and 18; 10, 11 and 93 proved equivalent
     - top 29 and 18
   * - scan chains
     - 450 flip-flops or fewer, shift through each
     - cluster 399, top 447; all 20 and 88 chains shift
     - top 448
   * - no control output unknown after reset
     - none
     - none, each reset and both
     - none
   * - hand-off constraints stand alone
     - no source of a tool's file
     - all four read alone and equal the constraints
     - ECO'd top's both
   * - kit's extra DRC rules on the top's GDS
     - run once, markers fixed or listed
     - not run to the end (ended by the out-of-memory killer)
     - not run

5 Deliverables
==============

The text views of both levels are committed under ``handoff/``, and
``make handoff`` writes the GDS, routed netlists and parasitics into
``build/handoff`` and lists them in its ``SHA256SUMS``.

.. table:: Built hand-off files of r23

   ==================================  ===========  ================================================================
   File                                Bytes        SHA-256
   ==================================  ===========  ================================================================
   ``hbs_top/hbs_top.gds``             193,173,918  9e384e3c52587f8266f036457ff0754ed5ef58067d7d02ce4d485ab0096b838f
   ``hbs_top/hbs_top.v``               21,625,120   f5d26c81976bbe68ef7fe0803e9cc90bc708ed11fceaa7056a67486ed662baa8
   ``hbs_top/hbs_top.spef``            34,819,992   04890a1040a3ed6d0a5e0773fcec9e89a44485bdbad2a09d9b4fd233d6daca8d
   ``hbs_cluster/hbs_cluster.gds``     52,334,604   f8db205e7e12f95da24b49edfc7654c5873805a4994ad6614193ea6b6510b585
   ``hbs_cluster/hbs_cluster.v``       8,184,252    c91acc9c6841262aa435e8b52d5db054762ec938ff8eab4f775b733d3cae70a8
   ``hbs_cluster/hbs_cluster.spef``    19,858,814   23d5956b69d9b15295d70d1293c6ff63aa930d4c47d1a79d47b76daee3185c7b
   ==================================  ===========  ================================================================

The GDS is written without time stamps. A working build of the same
commit's layout inputs (commit 909304d, built at six threads in stages
from two earlier builds) gave the same files byte for byte.

6 Open items
============

Both levels passed sign-off in r23. Two items of the release stay open
and stand in ``signoff/pending``:

- The top's current density. A Metal1 rail in the 30 um gap between the
  store's first two SRAM pairs, at (3106.14, 1753.92), reads 36.16% of the
  DC limit at 125 C with exponent 2 and 72.35% with exponent 1, over the
  35% (70%) target of the Pastorale-HBS specification, section 9.1. The
  gap's rows reach only the one feeder of each net that passes through
  it. The gaps need a second feeder of each net, or rows that end at a
  stack on both sides.
- The kit's extra DRC rules on the top's GDS. The run on r23's GDS
  (``signoff run signoff/hbs_top_extra.toml --only drc``) was ended by the
  out-of-memory killer after 80 minutes at 18 GB, with the release run
  beside it, as was an earlier run on a working build's GDS. It must run
  alone on the machine. The cluster's own run keeps the extra rules and
  passes.

The weaknesses below stay listed, with their figures in the integration
notes, section 10:

- The DC limit at 125 C is an estimate from the kit's 105 C values by
  Black's equation. With a current exponent of 1 the cluster's worst rail
  reads 65.00% of the limit (32.48% with exponent 2, against 70%).
- The hold slack at sign-off is a few tens of picoseconds in both levels,
  and the flat setup slack is +0.123 ns.
- The cut layers' DC limits are read per via, since the kit's LEF gives
  them without a unit.
- Test patterns must be made again for the 2.0 chains, which hold spare
  flip-flops.

Sign-off noted what it did not check, as listed below.

- DRC did not check density, and at the top, with over 10,000 cells, the
  kit's extra rules are left to the separate run above.
- The top's comparison with the RTL rests 7 of its 23,208 compare points
  (``u_digits.part_sum`` among them) on 20,000 random cycles instead of
  a proof.
- Power leaves out glitches, since the activity comes from a run without
  cell delays.
- Mutant 106 of the top's draw survives with a written argument, and the
  cluster's mutant 99 loads a tag that is always equal.

7 Rebuild
=========

A release is rebuilt from a clean clone with the commands below. The
first builds both levels from the RTL, writes and checks the hand-off
views, compares the abstracts with release 1.1's, signs each level off
and runs the project's measurements and the mutant proofs, and it fails
if any step does. ``RUN_NAME`` names the run in the grid's figures,
``--record`` writes the run's figures to ``runs/signoff.csv``, and
``THREADS`` and ``CPUS`` set the threads and processors. The release
bars then compare each level's figures with that record; sign-off refuses
``--record`` and ``--release`` in one run. The kit's extra DRC rules on
the top's GDS run in a run of their own, since they take hours on one
processor.

::

   make signoff RUN_NAME=rNN SIGNOFF_ARGS=--record
   for c in hbs_cluster hbs_top; do
     signoff run signoff/$c.toml --release --out build/signoff/$c-release
   done
   signoff run signoff/hbs_top_extra.toml --only drc -j 1 --out build/signoff/hbs_top_extra

Release 1.1 is rebuilt from a clean clone of its commit 29e713a, release
1.0.1 from d25aef8 and release 1.0 from 3f5625b, each with
``make signoff SIGNOFF_ARGS=--record`` and the commands of its own
release notes.

8 Earlier releases
==================

Release 1.1 is commit 29e713a, signed off by run r20. It added LAST_JOB
and ID revision 2 as a functional ECO on the routed 1.0.1 top (140 cells
added, none moved, 259 nets routed again) and corrected the interface
specification's rule for ``job_ready``. Release 1.0.1 is commit d25aef8
(run r17), whose RTL and layouts are release 1.0's (commit 3f5625b, run
r16) byte for byte.
