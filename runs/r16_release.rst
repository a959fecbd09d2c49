.. ------------------------------------------------------------------
.. r16_release.rst   release run of Pastorale-HBS 1.0
.. ------------------------------------------------------------------

=====================================================
r16 Both levels, make signoff on a clean clone, 1.0
=====================================================

1 Run
=====

``make signoff THREADS=7 CPUS=4-7,12-14 SIGNOFF_ARGS=--record`` ran on a
clean clone of commit 3f5625b with an empty build folder and an empty
``HOME``, from 08:24 to 10:06 (1 hour 42 minutes). It synthesized and laid out both levels from
the frozen RTL to GDS, wrote the hand-off files and checked the stand-alone
constraints, wrote the supply sources again and found them equal to the
committed ones, ran ``make measure``, the whole sign-off of each level with
``--record`` and ``make measure-layout``. After it, ``signoff run --release``
ran on each level in the same clone.

Both levels came out byte for byte as in the builds of run r15: the top's
DEF and GDS (SHA-256 a9be087e and 5c3540a3) as in the build of the last
fix on 8 processors, and the cluster's DEF (286f6465) as in the build of
a2760ba. The committed hand-off views equalled the rebuilt ones
(sign-off's ``rebuilt``, 6 of 6 at each level). An earlier start of this run on commit c528716 was stopped
once run r15 had shown the clock-pin slew miss on the identical layout.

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

3 Figures
=========

The main figures of both levels are listed below. Slack is sign-off's over
both modes and the three corners, and clock figures are at the slow
corner with sign-off's extraction.

.. table:: Sign-off figures of r16

   ===================================  ===============  ===============
   Figure                               hbs_cluster      hbs_top
   ===================================  ===============  ===============
   setup slack, slow                    +0.483 ns        +0.214 ns
   hold slack, fast                     +0.071 ns        +0.078 ns
   clock latency (mean arrival)         1.776 ns         3.450 ns
   clock skew of the level              0.295 ns         0.270 ns
   port skew                            0.135 ns         0.099 ns
   register clock-pin slew, typical     106 ps           108 ps
   static drop at the workload          0.115%           0.660%
   power at the workload                45.6 mW          225.4 mW
   cells placed, cell area              36,894,          57,826,
                                        766,265 um2      934,079 um2
   die area                             1,918,842 um2    30,461,279 um2
   utilization                          50.8%            n/a
   coverage, lines and branches         100%, 99.1%      99.8%, 99.4%
   mutants, all and control             30/30, 19/20     26/30, 19/20
   DRC, LVS                             clean            clean
   ===================================  ===============  ===============

.. table:: Project checks of r16

   ==========================================  ================================
   Check                                       Result
   ==========================================  ================================
   clock insertion and skew, flat              3.894 ns, 0.471 ns
   clock skew within a cluster                 0.449 ns
   cluster clock pins, top's sinks             1.919 ns, up to 3.803 ns
   clock-path transition, every clock net      0.241 ns slow, 0.180 ns fast
   flat setup and hold, both modes             +0.254 ns, +0.094 ns
   turnaround, every case                      9 cycles
   lane interval                               68 in all 8,681
   scan shift                                  20 and 88 chains, longest 394
                                               and 439
   four-state reset                            no unknown control output
   summed drop at 1.25 times the power         0.968% VDD, 0.948% VSS
   merged grid at 1.25 times, ten taps          0.816% VDD, 0.813% VSS
   worst strap, via array, tap at 1.25 times   32.4%, 9.0%, 14.6% of the LEF limit
   TM2.bR, plates, edges, feed points          none
   shapes off the 5 nm grid                    none outside the kit's SRAMs
   key generation on the final netlists        23,743 cycles, 46,647 for two
   chain ends against the reference model      538 beats, all equal
   ==========================================  ================================

4 Not checked
=============

- Density rules and the kit's extra rules at the top, which sign-off
  leaves out for a design of this size (``decks.extra_rules`` is false).
- Seven of the top's 23,100 compare points of sign-off's RTL check rest on
  20,000 random cycles, not a proof (``u_digits.part_sum``).
- Glitch power, since the activity comes from a run without cell delays.
- The key generation on the final netlists ran without timing, from one
  seed of ``host_clk``'s phase.
- Two clean clones of one commit were not compared. r16's layouts equal
  the builds of r15 from the same flow sources, GDS included.
