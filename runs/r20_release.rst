.. ------------------------------------------------------------------
.. r20_release.rst   release run of Pastorale-HBS 1.1
.. ------------------------------------------------------------------

=====================================================================
r20 Cluster, 1.0.1 top and ECO'd top, make signoff on a clean clone
=====================================================================

1 Run
=====

``make signoff THREADS=7 CPUS=0-6 RUN_NAME=r20 SIGNOFF_ARGS=--record``
ran on a clean clone of commit 29e713a with an empty build folder and an
empty ``HOME``, in a folder where sign-off compares the project with the
locked limits, from 23:31 to 01:50 (2 hours 19 minutes). It synthesized and laid out the
cluster and the 1.0.1 top from the frozen RTL to GDS, applied the release
1.1 patches to a copy of the sources, synthesized that copy as the ECO's
reference, ran the ECO stage on the built top, wrote the hand-off files
of all three and checked their stand-alone constraints, wrote the supply
sources again and found them equal to the committed ones, ran
``make measure`` and ``make measure-eco``, the whole sign-off of the
cluster, the 1.0.1 top and the ECO'd top with ``--record``, and
``make measure-layout`` (beside the ECO's sign-off) and
``make measure-eco-layout``.

After each recorded run, ``signoff run CONFIG --release --out
build/signoff/CONFIG-release`` ran in the same clone, each with its own
output folder and on processors 7 to 14 at low priority, so that the
make run's later steps went first: the cluster's from 00:18 (16 min 45 s),
the 1.0.1 top's from 00:36 and the ECO'd top's from 00:53.

Two earlier attempts on clean clones of commit 0e5c63a stopped short.
The first passed ``--record --release`` together, which sign-off refuses
("CI and releases compare figures with the record; write it in a run of
your own"), so no sign-off ran. The second, with ``--record``, passed the
cluster (30 checks) and the 1.0.1 top (31), but the ECO'd top's sign-off
failed size, equiv and gatesim: ``make signoff`` did not build
``eco-synth``, the patched RTL's synthesis that the configuration names
as ``files.synth``, and the working build of runs r18 and r19 had it from
an earlier manual step. Commit 29e713a adds ``eco-synth`` to
``make signoff``; nothing else changed. Its other 29 checks passed, and
the layouts of that attempt were the same as r20's.

2 Verdicts
==========

::

   SIGNOFF PASS hbs_cluster: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS hbs_top: 31 passed; not applicable: frozen, faults, record
   SIGNOFF PASS hbs_top_eco: 32 passed; not applicable: faults, record

With ``--release`` after the recorded runs::

   SIGNOFF PASS hbs_cluster: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS hbs_top: 32 passed; not applicable: frozen, faults
   SIGNOFF PASS hbs_top_eco: 33 passed; not applicable: faults

``lock`` passed at every level (0 of 22 locked files missing or changed).
The recorded figures equal those that runs r17 and r19 recorded, so
``runs/signoff.csv`` is unchanged.

Items of the ECO'd top's report::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
           ports, pins, pin_order, outline, placement, clock_tree: 0 changes
           note: clock_tree: frozen.except allows 40 changes
   PASS  slack        45 of 45 items passed
   PASS  power        4 of 4 items passed
           annotated 100 % (at least 95), of 186324 pins
           total 227.5 mW on the run test=workload, mode func, corner slow_1p08V_125C
   PASS  ir           2 of 2 items passed
           drop/VDD 0.6638 % (at most 1.2), 7.17 mV at _47368_ (3245.28, 1708.07)
           drop/VSS 0.6613 % (at most 1.2), 7.14 mV at max_cap18493 (3349.47, 1704.99)
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
           bench_keygen_cycles 23743 (at most 25000)
           die_area_um2 3.0461e+07 (at most 3.05e+07)
           cells_added 140 (at most 170)
           cells_moved 0 (at most 0)
           nets_rerouted 259 (at most 260)

3 Rebuild
=========

.. table:: Final files of r20 against earlier runs (SHA-256, first 8 digits)

   ===========================  ========  ========  ========  =================
   Level                        DEF       netlist   GDS       Same as
   ===========================  ========  ========  ========  =================
   ``hbs_cluster``              286f6465  ada93017  647daddd  r16, r17
   ``hbs_top`` (1.0.1)          a9be087e  45ac060e  5c3540a3  r16, r17
   ``hbs_top_eco``              677750c7  3cf177f4  6f6fbf7d  r18, r19
   ===========================  ========  ========  ========  =================

``build/handoff/SHA256SUMS`` equals r17's, and
``build/handoff/hbs_top_eco/SHA256SUMS`` the one of the working build of
r18 and r19. The committed text views equalled the rebuilt ones at each
level (``rebuilt``, 6 of 6), and the pictures that r20 drew equal the
committed ones (``pictures/hbs_top_eco_final.png``,
``hbs_top_eco_west.png``, ``hbs_top_eco_east.png``,
``hbs_top_final.png``, ``hbs_cluster_final.png``, ``hbs_top_clock.png``,
``hbs_cluster_clock.png``).

4 Figures
=========

Every figure of the cluster and the 1.0.1 top equals r17's, since the
layouts, netlists and benches are the same, and every figure of the
ECO'd top equals r19's; ``runs/signoff.csv`` is unchanged by the recorded
runs. The main ones are listed below.

.. table:: Sign-off figures of r20

   ================================  ===============  ===============  ===============
   Figure                            hbs_cluster      hbs_top (1.0.1)  hbs_top_eco
   ================================  ===============  ===============  ===============
   setup slack, slow                 +0.483 ns        +0.214 ns        +0.214 ns
   hold slack, fast                  +0.071 ns        +0.078 ns        +0.078 ns
   register clock pins, typical      106 ps           108 ps           112 ps
   port skew                         0.135 ns         0.099 ns         0.108 ns
   power over the saturated window   45.99 mW         227.27 mW        227.53 mW
   static drop, VDD and VSS          0.115%, 0.102%   0.663%, 0.660%   0.664%, 0.661%
   coverage, lines and branches      100%, 99.1%      99.8%, 99.4%     99.8%, 99.4%
   mutants, all and control          30, 19           26, 19           29, 18
   cells added, moved, nets again    n/a              n/a              140, 0, 259
   DRC, LVS                          clean            clean            clean
   ================================  ===============  ===============  ===============

.. table:: Project checks of r20

   ==========================================  ====================  ====================
   Check                                       1.0.1 top             ECO'd top
   ==========================================  ====================  ====================
   floorplan checks                            0 failed; channels    0 failed; channels
                                               29.76 um              29.76 um
   scan shift, chains and longest              88, 439 (cluster      88, 448
                                               20, 394)
   four-state reset                            no unknown output     no unknown output
   clock insertion and skew, flat              3.894, 0.471 ns       3.894, 0.471 ns
   clock skew within a cluster                 0.449 ns              0.449 ns
   clock-path transition, slow and fast        0.241, 0.180 ns       0.241, 0.180 ns
   flat setup and hold, both modes             +0.254, +0.094 ns     +0.254, +0.094 ns
   summed drop at 1.25 times, VDD and VSS      0.972%, 0.952%        0.973%, 0.954%
   merged grid drop at 1.25 times              0.820%, 0.818%        0.821%, 0.819%
   worst strap, via array, tap of the top      64.92%, 15.55%,       64.92%, 15.55%,
   (VDD, 125 C limit)                          29.93%                29.96%
   worst strap, via array, tap, merged         64.94%, 18.10%,       64.94%, 18.09%,
                                               29.53%                29.55%
   TM2.bR, plates, edges, feed points          none                  none
   shapes off the 5 nm grid                    none outside the      none outside the
                                               kit's SRAMs           kit's SRAMs
   key generation on the final netlists        23,743, 46,647 for    23,743, 46,647 for
                                               two                   two
   chain ends against the model                538 beats, equal      538 beats, equal
   turnaround, final netlists                  9 cycles              9 cycles
   lane interval                               68 in all 8,681       68 in all 8,681
   hand-off constraints read alone             both modes            both modes
   ==========================================  ====================  ====================

``make measure-layout`` ran beside the ECO's sign-off and passed; every
figure equals r17's. ``make measure-eco-layout`` passed after it, and its
``figures.csv`` of the grid equals r19's apart from the run's name.

After the run, ``make ci THREADS=8 CPUS=7-14`` on another clean clone of
29e713a with an empty ``HOME`` passed in 20 min 21 s.

5 Not checked
=============

- Density rules and the kit's extra rules at the tops, which sign-off
  leaves out for a design of this size (``decks.extra_rules`` is false).
- Seven of the ECO'd top's 23,208 compare points of sign-off's RTL check
  rest on 20,000 random cycles, not a proof (``u_digits.part_sum``), as
  in the 1.0.1 top.
- Glitch power, since the activity comes from a run without cell delays.
- The limit at 125 C is an estimate from Black's equation; with a current
  exponent of 1 in place of 2 the worst Metal1 rail would read 130% of it.
- The release runs ran on the recorded run's build in the same clone, not
  on a second clone.
