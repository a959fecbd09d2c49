.. ------------------------------------------------------------------
.. release_notes.rst   release notes of Pastorale-HBS 1.1
.. ------------------------------------------------------------------

=================================
Pastorale-HBS release notes, 1.1
=================================

1 Block
=======

Pastorale-HBS is the WOTS+ hash-signature engine of a post-quantum
security coprocessor. It runs XMSS WOTS+ chains over SHA-256 (w = 16, 67
chains) for key generation, signing and verification, with twelve SHA-256
compression lanes in four hardened clusters and 16 SRAMs, in IHP SG13G2 at
136 MHz. Release 1.1 hands the top level ``hbs_top`` to chip integration
as one hardened block of 6,981.12 x 4,363.38 um, with the views of the
cluster ``hbs_cluster`` that it contains. Its ports, clocks, resets, scan,
budgets and power are given in the Pastorale-HBS integration notes.

Release 1.1 is commit 29e713a, signed off by run r20. The figures of
these notes come from r20 and name it, unless another run is named.

2 Changes since 1.0.1
=====================

2.1 LAST_JOB and ID revision 2
------------------------------

Software could read how long the last job took (LAST_CYCLES) and how many
jobs had left (JOBS_OUT), but not which job that was. Release 1.1 adds the
read-only core register LAST_JOB at 0x30: bits 15:0 hold the job_id and
bits 17:16 the op of the last job that JOBS_OUT counted since the last
reset or clear, and the other bits read 0. JOBS_OUT, LAST_CYCLES and
LAST_JOB change together, at the end of the second clk cycle after the
job's last output beat. Malformed descriptors never change it, it resets
to 0 with the core, and a write of 1 to CONTROL bit 1 clears it with the
counters. ID reads 0x48425302 (revision 2); releases 1.0 and 1.0.1 read
0x48425301, and there 0x30 reads 0 like every unlisted address. Bits 31:8
of ID are fixed, so software that uses LAST_JOB checks for revision 2 or
higher.

The Pastorale-HBS interface specification gives the register in section
5.2, the outcome where a clear or a read meets the update in section 9,
and the procedure for reading LAST_CYCLES and LAST_JOB of one job: the two
name the same job only when no job was counted between the reads.

2.2 Made as an ECO on the routed 1.0.1 top
------------------------------------------

The change is a functional ECO on the routed and filled top database of
release 1.0.1, not a new layout (Pastorale-HBS specification, section 11).
Outline, ports, pin shapes and pin order, supply taps, the place of every
base cell and the clock tree are 1.0.1's, so the chip's floorplan and grid
take the block unchanged, and the clusters are 1.0.1's views. The ECO
adds 140 cells (36 scan flip-flops, 36 four-input multiplexers, 18 AND-OR
gates, 15 decode gates, 18 repeaters on the 3.7 mm route from the
intake's context registers to the register block, 6 select, 7 scan-enable
and 4 clock leaf buffers), moves, resizes or removes no base cell, takes
out 446 fill cells where new cells stand and puts 299 back in the gaps,
and routes 259 nets again (140 new, 119 base nets that gained a pin),
every other net held. Its targets, derived from an estimate of the change
in the specification's section 11.3, are 170 cells added or fewer, none
moved and 260 nets routed again or fewer.

The 36 new flip-flops are scan flip-flops in four of the top's ``clk``
chains, which grow from 439 to 448 (chains 0 and 2) and from 438 to 447
(chains 80 and 83) under the bound of 450; test patterns must be made
again from the renewed chain list. Fourteen new flip-flops hang on
existing leaf nets of the ``clk`` tree and 22 on four new leaf buffers of
the same branch, and the base tree is not rebuilt.

The RTL and bench changes stand as patches in ``eco/`` against the 1.0.1
files. ``rtl/``, ``tb/``, the constraints and the base flow scripts are
1.0.1's, so make still builds the 1.0.1 top, byte for byte as r17, as the
ECO's base. Release 1.0.1 stays buildable from its own commit d25aef8.

2.3 Correction of the interface specification
---------------------------------------------

The interface specification said that ``job_ready`` falls for single
cycles within a descriptor. The release 1.1 bench found it low for two
cycles in verification traffic, on the 1.0.1 RTL as on the patched one,
while the context store serves the builder and the lanes ahead of the
intake. The design does this by intent and is unchanged; section 3.2 now
says that ``job_ready`` falls only ahead of the row-closing beats of a
descriptor (beats 6 and 10 of a key generation or signing descriptor,
6, 14, 18 and every fourth beat to 278 of a verification one) while the
previous row waits for the store, and that it can stay low for more than
one cycle. A source that holds a beat until ``job_ready`` is high, as
section 3.2 always required, is not affected.

2.4 Bench and checks
--------------------

- The release 1.1 bench checks LAST_JOB against the model after every job
  of the random and workload runs, malformed descriptors between good
  ones, a clear meeting a last beat in the same cycle and in the cycles
  around it, a core reset in mid-job, a read in the first cycle after each
  reset, and ID. Its verify run checks the chain-end schedule, and its
  intake wait run holds descriptors with pinned waits; these catch the
  1.0.1 bench's survivors 21 and 30.
- The project's own checks run on the ECO'd top as on the base: flat
  timing with the clusters, clock insertion, skew and clock-path slew,
  scan shift through every chain, the four-state reset run, the grid and
  current density with the window power, the floorplan check, and key
  generation, turnaround and lane interval on the final netlists.
- ``tests/grid`` names its figures by the run's name; ``make signoff``
  needs ``RUN_NAME``.

3 Sign-off
==========

Run r20 was ``make signoff THREADS=7 CPUS=0-6 RUN_NAME=r20
SIGNOFF_ARGS=--record`` on a clean clone of commit 29e713a with an
empty ``HOME`` and an empty build folder, placed where sign-off compares
the project with the locked limits. It built the cluster and the 1.0.1
top from the frozen RTL to GDS, applied the release 1.1 patches and ran
the ECO on the built top, wrote and checked the hand-off views of all
three, wrote the supply sources again and found them equal to the
committed ones, and ran the project's measurements, the whole sign-off of
each configuration with ``--record``, and the measurements on the final
layouts and netlists. After it, ``signoff run --release`` ran on each of
the three configurations in the same clone, each with its own output
folder, and compared the figures with the ones just recorded.

.. table:: Sign-off verdicts of release 1.1 (r20)

   ====================================  ===================================================
   Run                                   Verdict
   ====================================  ===================================================
   ``hbs_cluster``, ``--record``         SIGNOFF PASS hbs_cluster: 30 passed; not
                                         applicable: frozen, levels, faults, record
   ``hbs_top`` (1.0.1), ``--record``     SIGNOFF PASS hbs_top: 31 passed; not applicable:
                                         frozen, faults, record
   ``hbs_top_eco``, ``--record``         SIGNOFF PASS hbs_top_eco: 32 passed; not
                                         applicable: faults, record
   ``hbs_cluster``, ``--release``        SIGNOFF PASS hbs_cluster: 31 passed; not
                                         applicable: frozen, levels, faults
   ``hbs_top`` (1.0.1), ``--release``    SIGNOFF PASS hbs_top: 32 passed; not applicable:
                                         frozen, faults
   ``hbs_top_eco``, ``--release``        SIGNOFF PASS hbs_top_eco: 33 passed; not
                                         applicable: faults
   ====================================  ===================================================

Every configuration passed every check that applies, DRC and LVS among
them, and ``lock`` passed at every level: the limits files in the clone
are the locked ones. The tops took the clusters as black boxes on the
strength of the cluster's passing run in the same build. The ECO'd top's
``frozen`` check held ports, pins, pin order, outline, placement and clock
tree against the 1.0.1 top that r20 had just built, its exceptions only
the 36 new clock sinks and four new leaf buffers, and its ``goals``
passed for cells added (140 of at most 170), cells moved (0) and nets
routed again (259 of at most 260). Its ``equiv`` check proved the layout
equal to the patched RTL's synthesis with the top's frozen settings. The
checks that did not apply compare frozen files, of which the cluster's
and the 1.0.1 top's configurations name none, listed faults, of which
there are none, and, in the recorded runs, recorded figures, which
``--record`` wrote without comparing; ``--release`` compared them. In the
cluster the check of contained levels has no hardened block to judge.
The recorded figures of all three equal those committed from runs r17
and r19, so ``runs/signoff.csv`` is unchanged.

The cluster's and the 1.0.1 top's final DEF, netlist and GDS are r17's
byte for byte (cluster 286f6465, ada93017, 647daddd; top a9be087e,
45ac060e, 5c3540a3), ``build/handoff/SHA256SUMS`` equals r17's, and the
ECO'd top's final DEF (677750c7), netlist and GDS equal those of runs r18
and r19. The ``rebuilt`` check passed 6 of 6 views at each level, so the
text views committed at 29e713a are exactly those of this rebuild,
and the pictures that r20 drew equal the committed ones.


4 Targets
=========

4.1 The ECO'd top against 1.0.1
-------------------------------

Slack is sign-off's, over both modes and the three corners, unless the
flat timing over both levels is named. Drop and power are over the
benches' saturated windows, and current shares are of the DC limit at
125 C, with the kit's 105 C value in brackets. The cluster is 1.0.1's in
both columns.

.. table:: Figures of the ECO'd top against the specification's targets

   ====================================  ======================  ======================  ======================
   Target                                Required                1.1, ECO'd top (r20)    1.0.1 (r17, r20)
   ====================================  ======================  ======================  ======================
   key generation, two back to back      25,000 cycles or fewer  23,743 cycles           23,743 cycles
   turnaround to the dependent job       11 port cycles          9 in every case         9 in every case
   lane interval                         68 cycles               68 in all 8,681         68 in all 8,681
   cluster setup and hold slack          0 or more               +0.483 ns, +0.071 ns    +0.483 ns, +0.071 ns
   top setup and hold slack              0 or more               +0.214 ns, +0.078 ns    +0.214 ns, +0.078 ns
   flat setup and hold slack             0 or more               +0.254 ns, +0.094 ns    +0.254 ns, +0.094 ns
   clock insertion, flat                 5.1 ns                  3.894 ns                3.894 ns
   clock skew, flat                      0.8 ns                  0.471 ns                0.471 ns
   clock transition, every clock net     0.30 ns                 0.241 ns                0.241 ns
   register clock pins, typical          150 ps                  112 ps top              108 ps top
   port skew, slow corner                0.5 ns                  0.108 ns top            0.099 ns top
   top static drop, VDD and VSS          1.2%                    0.664%, 0.661%          0.663%, 0.660%
   summed static drop, VDD and VSS       1.6%                    0.779%, 0.763%          0.778%, 0.762%
   merged grid drop, VDD and VSS         1.6%                    0.657%, 0.656%          0.656%, 0.654%
   current density at 1.25 times power   70% of the 125 C limit  64.9% (32.4%)           64.9% (32.4%)
   plain channels between clusters       30 um or narrower       29.76 um                29.76 um
   TopMetal2 spacing, plates, edges      no violation            none                    none
   scan chain length                     450 flip-flops          448                     439
   control outputs after reset           none unknown            none                    none
   coverage, lines and branches          90%                     99.8%, 99.4%            99.8%, 99.4%
   mutants killed, all and control       26 of 30, 14 of 20      29, 18                  26, 19
   DRC and LVS                           clean                   clean                   clean
   workload power, saturated window      none                    227.53 mW               227.27 mW
   ====================================  ======================  ======================  ======================

The top's coverage and mutants are those of each release's own bench on
its own RTL: the release 1.1 bench on the patched RTL, and the 1.0.1
bench on the 1.0.1 RTL. The key generation figure is that of sign-off's
workload run and of the final netlists alike (``tests/netlist_keygen``
on the ECO'd top's and the cluster's final netlists, r20: 23,743 cycles
for the first key generation, 46,647 for both, all 538 chain-end beats
equal to the model's, every one of 7,909 saturated lane intervals 68
cycles, no control output unknown after reset).

4.2 The ECO's own targets
-------------------------

.. table:: The ECO's own targets (Pastorale-HBS specification, section 11.3)

   ==================================  ==============  =================================================
   Target                              Required        Measured in r20
   ==================================  ==============  =================================================
   cells added                         170 or fewer    140
   base cells moved                    0               0, and none resized or removed
   nets routed again                   260 or fewer    259: 140 new, 119 base nets that gained a pin
   frozen against the 1.0.1 top        ports, pins,    all held; clock tree exceptions only the 36 new
                                       pin order,      sinks and four new leaf buffers
                                       outline,
                                       placement,
                                       clock tree
   longest scan chain                  450             448
   ==================================  ==============  =================================================

The 140 cells are 36 scan flip-flops (18 sg13g2_sdfrbpq_2 for the
capture, 18 sg13g2_sdfrbpq_1 for LAST_JOB), 36 four-input multiplexers,
18 AND-OR gates, 15 decode gates, 24 sg13g2_buf_8 (18 repeaters on the
long nets and 6 select buffers), 7 sg13g2_buf_2 for the scan enable and
4 sg13g2_buf_4 clock leaf buffers. No hold or setup repair was needed.
Fill cells taken out where a new cell stands (446) and put back in the
gaps (299) are listed by the ECO stage (``10_edit_cells.rpt``) and are
not counted as added cells.

5 Deliverables
==============

The text views of the ECO'd top are committed under
``handoff/hbs_top_eco``, and those of the cluster, unchanged, under
``handoff/hbs_cluster``. ``make eco-handoff`` writes the ECO'd top's files
under the design's own name, ``hbs_top``, into
``build/handoff/hbs_top_eco`` and lists the GDS, routed netlist and
parasitics in its ``SHA256SUMS``; ``make handoff`` does the same for the
cluster and the 1.0.1 top in ``build/handoff``.

.. table:: Built hand-off files of r20

   ==================================  ===========  ================================================================
   File                                Bytes        SHA-256
   ==================================  ===========  ================================================================
   ``hbs_top_eco/hbs_top.gds``         167,169,402  6f6fbf7daa19e1c6def498ae0d868dead5a45dfebd43cade7c4782e86e859e61
   ``hbs_top_eco/hbs_top.v``           21,470,875   3cf177f407a761a056d1b346c4eb85fbc448099cd4e5d8501566c1ea8a3cd951
   ``hbs_top_eco/hbs_top.spef``        32,948,854   914953d16874b2e8eff116f4f35ac7282404d3e06521e3a04ed925414de44a46
   ``hbs_cluster/hbs_cluster.gds``     51,874,594   647daddde5575ec340da65b948fc114d22e8dda5b4e5a93d75d2840c223e74a8
   ``hbs_cluster/hbs_cluster.v``       8,148,924    ada930176fa2d3b87b684d13ae6b9aecb9d69ce2c78cfe080e9ca798e03dd3ec
   ``hbs_cluster/hbs_cluster.spef``    19,585,897   e2e653a3fde50cb32f0f5b3190f048c68550a7ca6454e8213be5306ac23fbb12
   ``hbs_top/hbs_top.gds`` (1.0.1)     166,732,460  5c3540a3a4f976f1948ef0246bae1caacac619f453c43d27fdca695e0e5c35ef
   ``hbs_top/hbs_top.v`` (1.0.1)       21,445,460   45ac060e70ec0d92d05084ee112c9efa0f72454ca511e11f78206e3c77193d25
   ``hbs_top/hbs_top.spef`` (1.0.1)    32,766,645   6c6f336d606df4ed102072f38fc17aeb28358386bd2cbf6d902fd57c212a8657
   ==================================  ===========  ================================================================

The GDS is written without time stamps. The cluster's and the 1.0.1
top's files are release 1.0.1's (r17) byte for byte, and the ECO'd top's
are those of runs r18 and r19. Integration uses the ECO'd top's files
with the cluster's; the Pastorale-HBS integration notes, section 2.3,
name the views.

6 Open items
============

All three configurations passed sign-off in r20, and every project check
of the run passed. Nothing is open beyond the weaknesses below, whose
figures the integration notes give in section 10:

- The cut layers' DC limits are read per via, since the kit's LEF gives
  them without a unit.
- The DC limit at 125 C is an estimate from the kit's 105 C values by
  Black's equation. The worst Metal1 rail of the top reads 64.9% of it at
  1.25 times the power, 5.1 points under the 70% limit; with a current
  exponent of 1 in place of 2 it would read 130%.
- The hold slack at sign-off is a few tens of picoseconds in both
  levels.
- The ECO routed 259 nets again against its own target of 260: a larger
  change of this kind would need a new estimate.
- Test patterns made for 1.0.1 do not apply to the ECO'd top, whose
  chains 0, 2, 80 and 83 are longer.

Sign-off noted what it did not check, as listed below.

- DRC did not check density, and at the top, with over 10,000 cells, the
  kit's extra rules were not run.
- The ECO'd top's comparison with the patched RTL rests 7 of its 23,208
  compare points (``u_digits.part_sum`` among them) on 20,000 random
  cycles instead of a proof, as the 1.0.1 top's did.
- Power leaves out glitches, since the activity comes from a run without
  cell delays.
- One of the release 1.1 bench's 30 mutants and two of its 20 control
  mutants survived, within the targets: 11 and 93 are equivalent at the
  ports, and 106 needs a held result that the top never produces
  (Pastorale-HBS testbenches, section 9).

7 Rebuild
=========

A release is rebuilt from a clean clone with the commands below. The
first builds the cluster and the 1.0.1 top from the RTL, runs the ECO on
that top, writes and checks the hand-off views of all three, signs each
off and runs the project's measurements, and it fails if any step does.
``RUN_NAME`` names the run in the grid's figures, ``--record`` writes the
run's figures to ``runs/signoff.csv``, and ``THREADS`` and ``CPUS`` set
the threads and processors. The release bars then compare each
configuration's figures with that record; sign-off refuses ``--record``
and ``--release`` in one run.

::

   make signoff RUN_NAME=rNN SIGNOFF_ARGS=--record
   for c in hbs_cluster hbs_top hbs_top_eco; do
     signoff run signoff/$c.toml --release --out build/signoff/$c-release
   done

Release 1.0.1 is rebuilt from a clean clone of its commit d25aef8 with
``make signoff SIGNOFF_ARGS=--record``, and release 1.0 from 3f5625b.

Sign-off's ``rebuilt`` check holds the committed text views to every
rebuild. After a change of a layout, ``make handoff-commit`` copies the
rebuilt text views of the cluster and the 1.0.1 top into ``handoff/``,
and ``make eco-handoff-commit`` those of the ECO'd top into
``handoff/hbs_top_eco``, for the next commit.

8 Earlier releases
==================

Release 1.0.1 is commit d25aef8, signed off by run r17 (SIGNOFF PASS at
both levels, with ``--release`` after it). Its RTL and layouts are
release 1.0's (commit 3f5625b, run r16) byte for byte. It took the
workload power over the benches' saturated windows in place of the whole
runs (227.3 mW for the block, 45.99 mW a cluster), judged the grid
against 70% of a DC limit at 125 C derived from the kit's 105 C values by
Black's equation, corrected a comment of the constraints, and added the
floorplan checks to ``make measure``.
