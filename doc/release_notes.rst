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

Release 2.0 is built from commit 5599eb6 by run r24, in which both levels
gave SIGNOFF PASS with the lock compared and again with the release bars,
and every project check passed. The kit's extra DRC rules passed on the
top's final GDS in a run of their own. No item of the release is open
(section 6), so 2.0 is signed off as the next tape-out base. The figures
of these notes come from r24 and name it, unless another run is named.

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
corner, by cell. The table below gives r24's islands.

.. table:: Spare islands of r24 (spares' power of r23)

   ===============================  ==============  ==============
   Figure                           Cluster         Top
   ===============================  ==============  ==============
   islands                          50              128
   spare cells                      650             1,664
   spare flip-flops                 100             256
   share of the function cells      1.75%           2.82%
   farthest function cell           135.0 um        189.7 um
   spares' power over the window    0.49 mW         1.16 mW
   ===============================  ==============  ==============

In r23 the islands cost 3.11 mW over the block, 1.3% of the workload
power, and they add two clock pins each to the trees. ``tests/spares`` measures them on each final
layout and fails where the specification's figures are not met.

2.3 Rail feeders at the top
---------------------------

In 1.x the worst current of the grid was a Metal1 rail of the top at
64.9% of the DC limit at 125 C derived with a current exponent of 2,
which would read 130% with an exponent of 1. Two 2.0 um TopMetal1 feeders
of each net now stand between the top's main straps, so that no rail
carries current more than 33.6 um to its via stack, and the rails that
end at the store's memory halos, which carry the densest loads of the top,
get 17 further feeders until no point of them lies more than 12 um from a
stack of its net. Where a spine of the other net leaves no room for a
feeder, the part of the rails beyond 12 um is a placement blockage (eight
strips, 57,545 um2, in the store's 110 um channels and at its east end).
Pastorale-HBS specification, section 9.1, derives both. In r24 the top's
worst strap reads 30.35% of the limit (60.74% with exponent 1),
its worst via array 10.49% and its worst tap 30.35%, all within the
35% (70%) target.

2.4 Floorplan kept
------------------

The outlines, pins, pin order and supply taps of both levels are 1.1's,
so the chip's floorplan and grid take the block unchanged. ``make
views-compare`` compares the hand-off abstracts with release 1.1's, and
in r24 the outline and every one of the cluster's 467 and the top's 393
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

Run r24 was ``make signoff THREADS=6 CPUS=0-5 RUN_NAME=r24
SIGNOFF_ARGS=--record`` on a clean clone of commit 5599eb6 with an empty
``HOME`` and an empty build folder, placed where sign-off compares the
project with the locked limits. It built both levels from the RTL to GDS,
wrote and checked the hand-off files, compared the abstracts with release
1.1's, found the supply sources equal to the committed ones, ran ``make
measure``, the mutant proofs, the sign-off of both levels with
``--record`` and ``make measure-layout``. ``signoff run --release`` then
ran on each level in the same clone. The kit's extra DRC rules ran on the
top's final GDS (SHA-256 5128d1e6, equal to r24's) with
``signoff run signoff/hbs_top_extra.toml --only drc -j 3`` in a run of
their own.

.. table:: Sign-off verdicts of release 2.0 (r24)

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
   ``hbs_top_extra``, ``drc``      PASS drc, 3 of 3 items, 862 rules, 0 violations
                                   counted, 8,660 s
   ==============================  ===================================================

Both levels passed every check that applies, DRC, LVS, equivalence with
the spares, the gate-level bench and ``rebuilt`` (6 of 6 views at each
level) among them, and ``lock`` passed at both. The spares needed no
``[[allow]]`` entry: ``structure`` takes their open outputs and tied
inputs, and ``equiv`` and ``rtl`` leave the unpaired spare flip-flops,
whose outputs reach only scan inputs held by ``scan_en``, out of the
comparison. Every project check passed. The extra rules' parts reported
one marker that sign-off did not count, M3.d on a Via3 pad inside
``u_cluster2``'s outline: in the GDS the pad stands on a 788 um Metal3
wire of the cluster, which the checked copy leaves out with the rest of
the black-boxed cluster, and the cluster's own runs keep the extra rules
and pass (run record r24, section 4).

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
     - 2.0 (r24)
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
     - +0.094 ns, +0.083 ns
     - +0.214 ns, +0.078 ns
   * - flat setup and hold, both modes and corners
     - 0 or more
     - +0.089 ns, +0.059 ns
     - +0.254 ns, +0.094 ns
   * - clock insertion, flat over both levels
     - 5.1 ns
     - 3.810 ns
     - 3.894 ns
   * - clock skew, flat over both levels
     - 0.8 ns
     - 0.514 ns
     - 0.471 ns
   * - clock skew within a cluster
     - 0.6 ns
     - 0.329 ns
     - 0.449 ns
   * - clock-path transition, every clock net, both modes, slow and fast
     - 0.30 ns (constraints)
     - 0.240 ns slow, 0.184 ns fast
     - 0.241 ns, 0.180 ns
   * - register clock-pin slew at typical
     - 150 ps (sign-off)
     - cluster 110 ps, top 118 ps
     - top 112 ps
   * - port skew
     - 0.5 ns (sign-off, with macros)
     - cluster 0.110 ns, top 0.149 ns
     - top 0.108 ns
   * - workload power, saturated window (every lane busy)
     - none
     - 236.57 mW over 2.50 to 342.39 us; cluster 47.32 mW over 1.35 to 173.47 us
     - 227.53 mW; cluster 45.99 mW
   * - static drop, summed over both levels, at 1.25 times the window's power
     - 2% per rail
     - 0.765% VDD, 0.838% VSS
     - 0.973%, 0.954%
   * - merged grid, fed only at the ten taps, at 1.25 times the power
     - 2% drop
     - 0.723% VDD, 0.724% VSS
     - 0.821%, 0.819%
   * - current density of the top at 1.25 times the power, exponent 2 (exponent 1)
     - 35% (70%) of the 125 C limit
     - strap 30.35% (60.74%); via array 10.49% (20.99%); tap 30.35% (60.74%)
     - strap 64.92% (129.9%), via 15.55%, tap 29.93%
   * - current density of the cluster at 1.25 times the power
     - 70% of the 125 C limit
     - strap 32.48% (65.00% with exponent 1), via 7.72%, tap 19.20%
     - strap 32.92%
   * - spare islands: reach, share
     - 150 um cluster, 200 um top; 1 to 2.5% cluster, 1 to 3% top
     - cluster 50 islands, farthest cell 135.0 um, 1.75%; top 128 islands, 189.7 um, 2.82%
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
     - passed on the final GDS, 862 rules, 0 violations counted
     - not run

5 Deliverables
==============

The text views of both levels are committed under ``handoff/``, and
``make handoff`` writes the GDS, routed netlists and parasitics into
``build/handoff`` and lists them in its ``SHA256SUMS``.

.. table:: Built hand-off files of r24

   ==================================  ===========  ================================================================
   File                                Bytes        SHA-256
   ==================================  ===========  ================================================================
   ``hbs_top/hbs_top.gds``             194,603,364  5128d1e649f7b1ef6cac38f0014885cb5af27b1a5611ed0b4ba6fee255fbb808
   ``hbs_top/hbs_top.v``               21,495,748   9d942b6d365c6c5ce71f7513ca982e7583ee1f46c6d42f898f6d78808a8866e4
   ``hbs_top/hbs_top.spef``            34,689,702   eac2862a2d8a44155d3642c765eac0c4bd2055b6f7bd129cda64147519affed3
   ``hbs_cluster/hbs_cluster.gds``     52,334,604   f8db205e7e12f95da24b49edfc7654c5873805a4994ad6614193ea6b6510b585
   ``hbs_cluster/hbs_cluster.v``       8,184,252    c91acc9c6841262aa435e8b52d5db054762ec938ff8eab4f775b733d3cae70a8
   ``hbs_cluster/hbs_cluster.spef``    19,858,814   23d5956b69d9b15295d70d1293c6ff63aa930d4c47d1a79d47b76daee3185c7b
   ==================================  ===========  ================================================================

The GDS is written without time stamps. The working build of commit
d34e48c, from which the committed top views came, gave the same top
files byte for byte, and the cluster's files equal r23's.

6 Open items
============

No item of the release is open, and ``signoff/pending`` is empty. The
weaknesses below stay listed, with their figures in the integration
notes, section 10:

- The DC limit at 125 C is an estimate from the kit's 105 C values by
  Black's equation. With a current exponent of 1 the top's worst strap
  reads 60.74% of the limit (30.35% with exponent 2, against 35%), the
  cluster's worst rail 65.00% (32.48%, against 70%), and the clusters'
  own worst rail in the merged grid 81.17% (40.56%).
- Eight strips of the store's rows, 57,545 um2, are kept free of cells,
  where a spine of the other net leaves no room for a feeder.
- The hold slack at sign-off is a few tens of picoseconds in both levels
  (+0.059 ns flat), and the flat setup slack is +0.089 ns.
- The cut layers' DC limits are read per via, since the kit's LEF gives
  them without a unit.
- Test patterns must be made again for the 2.0 chains, which hold spare
  flip-flops.

Sign-off noted what it did not check, as listed below.

- DRC did not check density, and at the top, with over 10,000 cells, the
  kit's extra rules are left to their own run (section 3), which holds
  the clusters and the kit's SRAMs as black boxes.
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
if any step does. ``RUN_NAME`` names the run in the grid's figures (by
default the checked-out commit), ``--record`` writes the run's figures to
``runs/signoff.csv``, and ``THREADS`` and ``CPUS`` set the threads and
processors. The release
bars then compare each level's figures with that record; sign-off refuses
``--record`` and ``--release`` in one run. The kit's extra DRC rules on
the top's GDS run in a run of their own, since they take nearly three
hours. At ``-j 3`` sign-off runs the deck in six parts, three at a time,
of up to 6 GB each; at ``-j 1`` it runs whole in one process, which the
out-of-memory killer ended twice past 19 GB.

::

   make signoff RUN_NAME=rNN SIGNOFF_ARGS=--record
   for c in hbs_cluster hbs_top; do
     signoff run signoff/$c.toml --release --out build/signoff/$c-release
   done
   signoff run signoff/hbs_top_extra.toml --only drc -j 3 --out build/signoff/hbs_top_extra

From the commits after 2.0 on, ``make signoff`` also fixes the rebuilt
2.0 top in metal for release 2.1 and signs off ``hbs_top_eco`` (section
9), so release 2.0 alone is rebuilt from a clean clone of its own commit
5599eb6. Release 1.1 is rebuilt from a clean clone of its commit 29e713a,
release 1.0.1 from d25aef8 and release 1.0 from 3f5625b, each with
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

9 Release 2.1 in preparation
============================

Release 2.1 is the first change after the 2.0 tape-out: a fix of the
routed and filled 2.0 top in metal and vias alone, made from the spare
cells of island 65 (Pastorale-HBS specification, section 11.9). It adds
STATUS bit 9 (``waited``), set in every cycle in which a beat of the job
stream is offered and not taken, so that software can see that the
engine held the key store off, and it reads ID revision 4 (0x48425304).
The RTL and bench changes are patches in ``eco/``, so that ``rtl/`` and
``tb/`` still build 2.0. The cluster does not change.

The fix adds, removes, moves and resizes no cell and routes 23 nets
again, its targets. Only the masks of Metal2 to Metal5 and Via1 to Via4
differ from 2.0's (``make mask-compare``, run r25), so the transistor,
contact, Metal1, TopMetal1 and TopMetal2 masks of 2.0 serve it. The
release run, ``make signoff`` on a clean clone of the release commit, is
still to be made, and the fix's figures so far are those of run r25 in
the working build (``runs/r25_top_fix.rst``). The kit's extra DRC rules
failed there on the kit's SRAM pins inside the clusters, which that run
checked flat, and stay open.
