.. ------------------------------------------------------------------
.. r24_release.rst   release run of Pastorale-HBS 2.0 with halo feeders
.. ------------------------------------------------------------------

==============================================================
r24 Both levels of release 2.0, make signoff on a clean clone
==============================================================

1 Run
=====

``make signoff THREADS=6 CPUS=0-5 RUN_NAME=r24 SIGNOFF_ARGS=--record``
ran on a clean clone of commit 5599eb6 with an empty build folder and an
empty ``HOME``, in a folder where sign-off compares the project with the
locked limits, from 11:17 to 13:45 (2 hours 28 minutes), and exited with
status 0. It synthesized and laid out both levels from the RTL to GDS,
wrote and checked the hand-off files, compared the abstracts with release
1.1's, found the supply sources equal to the committed ones, ran ``make
measure``, the mutant proofs, the sign-off of both levels with
``--record`` and ``make measure-layout``. ``signoff run CONFIG --release
--out build/signoff/CONFIG-release`` then ran in the same clone on
processors 6 to 12, both from 13:00. A first cluster ``--release`` run at
12:48 was stopped after four minutes to leave memory to the top's
recorded sign-off.

A start at 11:12 on commit d34e48c was stopped after a minute: its
committed top views were still r23's layout, so ``rebuilt`` would have
failed at the top. Commit 5599eb6 adds the views that ``make
handoff-commit`` wrote from the working build of d34e48c.

The run differs from r23 in the top's grid stage (feeders at the
memories' halos and eight cell-free strips, Pastorale-HBS specification,
section 9.1) and in the routed repair's setup margin at the top (0.70 ns
in place of 0.50 ns). The cluster's layout and views equal r23's byte for
byte.

2 Verdicts
==========

::

   SIGNOFF PASS hbs_cluster: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS hbs_top: 31 passed; not applicable: frozen, faults, record
   SIGNOFF PASS hbs_cluster: 31 passed; not applicable: frozen, levels, faults     (--release)
   SIGNOFF PASS hbs_top: 32 passed; not applicable: frozen, faults                 (--release)

``lock`` passed at both levels and ``rebuilt`` passed 6 of 6 views at
each. The top's final DEF, netlist and GDS, and
``build/handoff/SHA256SUMS``, equal those of the working build that the
committed views came from. The abstracts' outlines and pins equal release
1.1's::

   build/handoff/hbs_cluster/hbs_cluster.lef: 467 pins against 467, 0 differ in name, direction, use, layer or shape
   build/handoff/hbs_top/hbs_top.lef: 393 pins against 393, 0 differ in name, direction, use, layer or shape

3 Project checks
================

Every project check passed. The grid stage printed the feeders and strips
of section 9.1 (17 feeders, 8 strips of 57,545 um2), and the grid check
found the top's worst strap at a TopMetal2 spine by a north tap and the
worst VSS rail in the second 30 um gap of the store::

   629041 straps, worst 60.675 mA of 199.894 mA at 125 C (400.000 mA at 105 C) at TopMetal2 (3427.55, 4335.33), 25.00 um wide
   193903 vias, worst 0.043 mA of 0.700 mA at 125 C (1.400 mA at 105 C) at TopVia1 (3484.48, 1693.44), 1 cuts of 1.4 mA
   5 taps, worst 60.675 mA of 199.894 mA at 125 C (400.000 mA at 105 C) at TopMetal2 (3424.12, 4350.88), 25.00 um wide
   627220 straps, worst 0.064 mA of 0.220 mA at 125 C (0.440 mA at 105 C) at Metal1 (3492.09, 1818.18), 0.44 um wide

The VSS rail lies in the gap whose VSS rails keep 11.84 um to their stack
(section 9.1), and reads 28.98% of the limit. The floorplan check found
no cell in a placement blockage, and the spare check passed on both
levels.

.. table:: Figures of r24 against r23

   ==================================  ====================  ====================
   Figure                              r23                   r24
   ==================================  ====================  ====================
   cluster setup, hold                 +0.564, +0.084 ns     +0.564, +0.084 ns
   top setup, hold                     +0.196, +0.078 ns     +0.094, +0.083 ns
   flat setup, hold                    +0.123, +0.078 ns     +0.089, +0.059 ns
   clock insertion, flat               3.779 ns              3.810 ns
   clock skew, flat / in a cluster     0.456 / 0.329 ns      0.514 / 0.329 ns
   clock-path slew, slow / fast        0.282 / 0.187 ns      0.240 / 0.184 ns
   port skew, top                      0.153 ns              0.149 ns
   register clock-pin slew, top, typ   108 ps                118 ps
   power, block / cluster              236.80 / 47.32 mW     236.57 / 47.32 mW
   top cell area                       982,695 um2           977,461 um2
   top worst strap, exponent 2 (1)     36.16% (72.35%)       30.35% (60.74%)
   top worst VSS strap                 32.72% (65.47%)       28.98% (57.99%)
   top worst via array, tap            13.22%, 30.40%        10.49%, 30.35%
   summed drop at 1.25x, VDD / VSS     0.852 / 0.809%        0.765 / 0.838%
   merged drop at 1.25x, VDD / VSS     0.725 / 0.704%        0.723 / 0.724%
   merged, clusters' own straps        40.55% (81.15%)       40.56% (81.17%)
   spare islands, cluster / top        50 / 124              50 / 128
   farthest cell from an island        135.0 / 189.7 um      135.0 / 189.7 um
   spares' share                       1.75% / 2.71%         1.75% / 2.82%
   longest chain, cluster / top        399 / 447             399 / 447
   key generation on final netlists    23,743                23,743
   ==================================  ====================  ====================

The mutant proofs passed, each in 0 to 416 s, the four-state reset runs found no control
output unknown, all 20 and 88 chains shifted through, and key generation
on both levels' final netlists took 23,743 cycles (46,647 for two), with
all 538 chain-end beats equal to the model's.

4 Extra DRC rules
=================

``signoff run signoff/hbs_top_extra.toml --only drc -j 3 --out
/var/cache/extra-r24/out`` ran on the working build whose top GDS equals
r24's (SHA-256 5128d1e6), from 11:12 to 13:36, beside the release run::

   PASS  drc          3 of 3 items passed, 8660 s
           note: black boxes, not checked inside: hbs_cluster (passed in build/signoff/hbs_cluster/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

At ``-j 3`` sign-off runs the extra deck in six parts, three at a time;
the largest grew to about 5 GB and the longest took 2 hours 14 minutes. The
parts reported 862 rules and one marker, which sign-off did not count:
rule M3.d (minimum Metal3 area) on a 0.29 x 0.21 um shape at (3509.03,
2208.675) to (3509.32, 2208.885), inside ``u_cluster2``'s outline. In
the GDS that shape is the Metal3 pad of a Via3 of the cluster's own
layout, standing on a 788 um Metal3 wire of the cluster from x 3509.075
to 4297.775 um. The copy that sign-off checks holds the cluster as a
black box and keeps only the pad, beside the top's Metal5 wire and
TopVia1 of net ``net6840`` over the cluster's pin strip. The cluster's
own sign-off runs the extra rules on its whole GDS and passes. The same
run on r23's GDS (processors shared, 09:02 to 11:44) also passed, with no
marker.

5 Not run
=========

Sign-off's density rules were not run at either level. The spares' power
was not measured again. r23's 0.49 mW per cluster stands, since the
cluster's layout is unchanged, and the top's islands (1.16 mW in r23)
are four more in r24.
