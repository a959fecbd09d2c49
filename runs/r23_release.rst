.. ------------------------------------------------------------------
.. r23_release.rst   release run of Pastorale-HBS 2.0
.. ------------------------------------------------------------------

=============================================================
r23 Both levels of release 2.0, make signoff on a clean clone
=============================================================

1 Run
=====

``make signoff THREADS=6 CPUS=0-5 RUN_NAME=r23 SIGNOFF_ARGS=--record``
ran on a clean clone of commit 33474e9 with an empty build folder and an
empty ``HOME``, in a folder where sign-off compares the project with the
locked limits, from 05:37 to 08:22 (2 hours 45 minutes), and exited with
an error because the grid check failed (section 3). It synthesized and laid out both
levels from the RTL to GDS, wrote and checked the hand-off files,
compared the abstracts with release 1.1's, wrote the supply sources again
and found them equal to the committed ones, ran ``make measure``, the
mutant proofs, the sign-off of both levels with ``--record`` and
``make measure-layout``. After each recorded run, ``signoff run CONFIG
--release --out build/signoff/CONFIG-release`` ran in the same clone on
processors 6 to 12: the cluster's from 06:51 and the top's from 07:32.

An earlier release run, r22, on commit 9ff1fe5 with the same layout
inputs, built both levels byte for byte as r23 and passed the cluster's
sign-off (30 checks), but a command that stopped the working run r21
also stopped r22's make process, before the top's sign-off. r23 was started on 33474e9,
which changes only the grid check, after r21 showed that the merged grid
held the clusters' own rails to the top's 35%.

2 Verdicts
==========

::

   SIGNOFF PASS hbs_cluster: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS hbs_top: 31 passed; not applicable: frozen, faults, record
   SIGNOFF PASS hbs_cluster: 31 passed; not applicable: frozen, levels, faults     (--release)
   SIGNOFF PASS hbs_top: 32 passed; not applicable: frozen, faults                 (--release)

``lock`` passed at both levels and ``rebuilt`` passed 6 of 6 views at
each, so the committed views are this rebuild's. The final DEF, netlist
and GDS of both levels, and ``build/handoff/SHA256SUMS``, equal those of
the working build that the committed views came from. The abstracts'
outlines and pins equal release 1.1's::

   build/handoff/hbs_cluster/hbs_cluster.lef: 467 pins against 467, 0 differ in name, direction, use, layer or shape
   build/handoff/hbs_top/hbs_top.lef: 393 pins against 393, 0 differ in name, direction, use, layer or shape

3 Project checks
================

Every project check passed but one. The grid check failed on the top's
current density::

   630604 straps, worst 0.080 mA of 0.220 mA at 125 C (0.440 mA at 105 C) at Metal1 (3106.14, 1753.92), 0.44 um wide
   top VDD strap at 36.16% is over 35% of the limit at 125 C
   top VDD strap at 72.35% is over 70% of the limit with n 1

The rail lies in the 30 um gap between the store's first two SRAM pairs
(``u_store.u_bank1_sram0`` ends at x 3088.06 and
``u_store.u_bank0_sram1`` starts at 3118.08), whose rows of 20 um reach
only the VDD feeder at x 3106.48. Its via stack carries 0.092 mA, almost
all from one side. In the working run r21, whose top was placed from
another synthesis of the same RTL, the worst rail read 31.47%, also in
the store. The gaps between the pairs need a second feeder of each net or
rows that end at a stack on both sides; the item stands in
``signoff/pending``.

.. table:: Figures of r23 against release 1.1 (r20)

   ==================================  ====================  ====================
   Figure                              r20                   r23
   ==================================  ====================  ====================
   cluster setup, hold                 +0.483, +0.071 ns     +0.564, +0.084 ns
   top setup, hold                     +0.214, +0.078 ns     +0.196, +0.078 ns
   flat setup, hold                    +0.254, +0.094 ns     +0.123, +0.078 ns
   clock insertion, flat               3.894 ns              3.779 ns
   clock skew, flat / in a cluster     0.471 / 0.449 ns      0.456 / 0.329 ns
   clock-path slew, slow / fast        0.241 / 0.180 ns      0.282 / 0.187 ns
   port skew, top                      0.108 ns              0.153 ns
   power, block / cluster              227.53 / 45.99 mW     236.80 / 47.32 mW
   top cell area                       938,827 um2           982,695 um2
   cluster utilization                 50.8%                 51.56%
   top worst strap, exponent 2 (1)     64.92% (129.9%)       36.16% (72.35%)
   top worst via array, tap            15.55%, 29.93%        13.22%, 30.40%
   summed drop at 1.25x, VDD / VSS     0.973 / 0.954%        0.852 / 0.809%
   merged drop at 1.25x, VDD / VSS     0.821 / 0.819%        0.725 / 0.704%
   spare islands, cluster / top        none                  50 / 124
   farthest cell from an island        none                  135.0 / 189.7 um
   spares' share                       none                  1.75% / 2.71%
   longest chain, cluster / top        394 / 448             399 / 447
   key generation on final netlists    23,743                23,743
   ==================================  ====================  ====================

The mutant proofs passed: mutant 93 in 0 s, the lane rules on the cluster
in 7 s and the six groups of the row 4 proof in 16 to 508 s, and each bad
input failed with a counterexample. The four-state reset runs found no
control output unknown, and all 20 and 88 chains shifted through.

4 Extra DRC rules
=================

``signoff run signoff/hbs_top_extra.toml --only drc -j 1 --out
build/signoff/hbs_top_extra`` ran on the working build whose top GDS
equals r23's (SHA-256 9e384e3c), from 05:49. Its extra-rules deck had
reached 18 GB when the out-of-memory killer ended it at 07:17, while the
release run's sign-off ran beside it; an earlier run on r21's GDS ended
the same way. The run was then stopped. The extra rules have not run to
the end on 2.0's top GDS, and the item stands in ``signoff/pending``:
the run must have the machine to itself.

5 Not run
=========

Sign-off's density rules were not run at either level. The top's extra
DRC rules are open as above.
