.. ------------------------------------------------------------------
.. r17_release.rst   release run of Pastorale-HBS 1.0.1
.. ------------------------------------------------------------------

=======================================================
r17 Both levels, make signoff on a clean clone, 1.0.1
=======================================================

1 Run
=====

``make signoff THREADS=7 CPUS=4-10 SIGNOFF_ARGS=--record`` ran on a clean
clone of commit d25aef8 with an empty build folder and an empty ``HOME``,
from 13:18 to 14:52 (1 hour 34 minutes). It synthesized and laid out both
levels from the frozen RTL to GDS, wrote the hand-off files and checked
the stand-alone constraints, wrote the supply sources again and found them
equal to the committed ones, ran ``make measure`` (now with the floorplan
checks of both levels), the whole sign-off of each level with ``--record``
and ``make measure-layout``. After it, ``signoff run --release`` ran on
each level in the same clone.

The changes since release 1.0 (run r16, commit 3f5625b) are these:

- Sign-off's workload power is taken over the saturated window of each
  bench's workload run, from the ``FIGURE`` lines ``saturated_from_ns``
  and ``saturated_to_ns`` that the benches print (``[power] from_ns`` and
  ``to_ns``). The top bench measures the window by reading COMPRESSIONS
  at the register port (Pastorale-HBS testbenches, section 6).
- ``tests/grid`` judges every strap, via array and tap against 70% of the
  DC limit at 125 C, half the kit's 105 C value (Pastorale-HBS
  specification, section 9).
- The comment above the clock-path limit in the four constraint files
  and the committed hand-off constraints cites the specification's
  section 8.2 in place of the 2 mm spacing of an earlier trial.

No layout source changed except that comment, which every stage reads
with its constraints, so both levels were rebuilt from synthesis on. Both
came out byte for byte as in r16: the cluster's final DEF, netlist and
GDS (SHA-256 286f6465, ada93017, 647daddd) and the top's (a9be087e,
45ac060e, 5c3540a3), and ``build/handoff/SHA256SUMS`` equals r16's. The
pictures of both levels that r17 drew equal the committed ones
(``pictures/hbs_top_final.png``, ``hbs_cluster_final.png``,
``hbs_top_clock.png``, ``hbs_cluster_clock.png``), and the committed
hand-off views equalled the rebuilt ones (sign-off's ``rebuilt``, 6 of 6
at each level). A build of commit 32cd0f1 on 7 processors ahead of this
run gave the same layouts and the renewed hand-off constraints, which
d25aef8 commits.

Before the release the power and drop checks of both levels ran with the
window on r16's layouts (``signoff run --only power,ir``): the cluster
drew 45.99 mW over its window and the top's own logic 43.31 mW, as in
r17.

2 Verdicts
==========

::

   SIGNOFF PASS hbs_cluster: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS hbs_top: 30 passed; not applicable: lock, frozen, faults, record

With ``--release`` after the recorded run::

   SIGNOFF PASS hbs_cluster: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS hbs_top: 31 passed; not applicable: lock, frozen, faults

``lock`` is not applicable in a clone outside the project's workspace,
where the locked limits cannot be compared. The limits files in the clone
are the locked ones, and continuous integration compares them.

The power and drop items of sign-off's reports::

   hbs_cluster power  total 45.99 mW on the run test=workload, mode func, corner slow_1p08V_125C
                      note: activity is counted from 1345 to 173467 ns of the run's 175242
   hbs_cluster ir     drop/VDD 0.11472 % (at most 0.4), 1.24 mV at input6415 (995.49, 11.172)
                      drop/VSS 0.10185 % (at most 0.4), 1.1 mV at input6407 (978.205, 7.772)
   hbs_top power      total 227.3 mW on the run test=workload, mode func, corner slow_1p08V_125C
                      note: activity is counted from 2499 to 342385 ns of the run's 344686
                      note: each hbs_cluster counts with the 45.99 mW of its own run
   hbs_top ir         drop/VDD 0.66306 % (at most 1.2), 7.16 mV at _47349_ (3263.38, 1708.92)
                      drop/VSS 0.66 % (at most 1.2), 7.13 mV at max_cap18493 (3349.47, 1704.99)

3 Figures
=========

Every timing, clock, area and test figure equals r16's, since the layouts
and netlists are the same (``runs/signoff.csv`` differs from r16's only
in the power and the window figures). The main ones are listed below.

.. table:: Sign-off figures of r17

   ===================================  ===============  ===============
   Figure                               hbs_cluster      hbs_top
   ===================================  ===============  ===============
   setup slack, slow                    +0.483 ns        +0.214 ns
   hold slack, fast                     +0.071 ns        +0.078 ns
   port skew                            0.135 ns         0.099 ns
   power over the saturated window      45.99 mW         227.27 mW
   power over the whole run (r16)       45.58 mW         225.43 mW
   saturated window of the bench        1.345 to         2.499 to
                                        173.467 us       342.385 us
   static drop over the window          0.115%, 0.102%   0.663%, 0.660%
   cell area                            766,265 um2      934,079 um2
   DRC, LVS                             clean            clean
   ===================================  ===============  ===============

The block's 227.27 mW is the top's own 43.31 mW and four clusters of
45.99 mW. Over the whole run (r16) the top's own part was 43.12 mW. The
window adds 0.9% to the cluster and 0.8% to the block.

.. table:: Grid at 1.25 times the window's power, run r17 (tests/grid)

   ==================================  =========  =========  ========
   Figure                              VDD        VSS        Limit
   ==================================  =========  =========  ========
   power, whole block                  284.1 mW   284.1 mW
   drop, top                           0.829%     0.825%
   drop, cluster                       0.143%     0.127%
   drop, sum of both levels            0.972%     0.952%     2.0%
   drop, merged grid at the ten taps   0.820%     0.818%     2.0%
   worst strap, top                    64.92%     46.71%     70%
   worst via array, top                15.55%     10.84%     70%
   worst tap, top                      29.93%     24.34%     70%
   worst strap, cluster                32.92%     28.39%     70%
   worst via array, cluster            8.40%      6.58%      70%
   worst tap, cluster                  18.66%     17.80%     70%
   worst strap, merged                 64.94%     46.71%     70%
   worst via array, merged             18.10%     12.30%     70%
   worst tap, merged                   29.53%     29.32%     70%
   ==================================  =========  =========  ========

The current shares are of the DC limit at 125 C. As shares of the kit's
105 C value they are half as large: the worst strap, a 0.44 um Metal1
rail of the top at (3311.55, 1708.56) carrying 0.143 mA, reads 32.44%
(32.45% merged), the worst via array, a TopVia1 array of two cuts in the
merged grid, 9.04%, and the worst tap 14.96%. Nothing is over 70% of the
125 C limit, so the grid was not changed.

.. table:: Project checks of r17

   ==========================================  ================================
   Check                                       Result
   ==========================================  ================================
   floorplan checks, both levels               0 failed; plain channels between
                                               clusters 29.76 um, three times
   clock insertion and skew, flat              3.894 ns, 0.471 ns
   clock skew within a cluster                 0.449 ns
   clock-path transition, every clock net      0.241 ns slow, 0.180 ns fast
   flat setup and hold, both modes             +0.254 ns, +0.094 ns
   turnaround, every case                      9 cycles
   lane interval                               68 in all 8,681
   scan shift                                  20 and 88 chains, longest 394
                                               and 439
   four-state reset                            no unknown control output
   TM2.bR, plates, edges, feed points          none
   shapes off the 5 nm grid                    none outside the kit's SRAMs
   key generation on the final netlists        23,743 cycles, 46,647 for two;
                                               saturated 2.506 to 342.363 us
   chain ends against the reference model      538 beats, all equal
   ==========================================  ================================

4 Second clone
==============

After the run, ``make hbs_cluster cluster-views hbs_top THREADS=4
CPUS=0-3`` ran on a second clean clone of d25aef8 with an empty ``HOME``
(15:18 to 15:27). Its final DEF, netlist and GDS of both levels and the
cluster's three timing views equal r17's byte for byte, so two clean
clones of one commit, on 4 and on 7 processors, give the same layouts.

5 Not checked
=============

- Density rules and the kit's extra rules at the top, which sign-off
  leaves out for a design of this size (``decks.extra_rules`` is false).
- Seven of the top's 23,100 compare points of sign-off's RTL check rest on
  20,000 random cycles, not a proof (``u_digits.part_sum``).
- Glitch power, since the activity comes from a run without cell delays.
- The limit at 125 C is an estimate from Black's equation; with a current
  exponent of 1 in place of 2 the worst Metal1 rail would read 130% of it.
- ``tests/grid`` names its run ``unnamed`` in ``figures.csv``, since
  ``make signoff`` passes no run name to it.
