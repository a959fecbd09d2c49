.. ------------------------------------------------------------------
.. r19_top_eco_signoff.rst   whole sign-off of the ECO'd top
.. ------------------------------------------------------------------

==================================================
r19 Top level after the ECO, whole sign-off
==================================================

1 Run
=====

``signoff run signoff/hbs_top_eco.toml -j 8 --record`` ran on commit
0077165 in the working build of r18, with the lock compared. The ECO's
layout, views and hand-off files there were made by ``make hbs_top_eco
hbs_top_eco-views eco-handoff-commit`` from the release 1.0.1 build of both
levels (run r17's, whose top DEF is a9be087e, as in r16 and r17), and the
cluster's sign-off output was r17's, on the same cluster layout. After it,
``make measure-eco`` and ``make measure-eco-layout RUN_NAME=r19`` ran the
project's own checks on the ECO'd top. It is not the release run of 1.1:
that needs ``make signoff`` on a clean clone of the release commit.

The bench is the release 1.1 bench: eco/tb.patch and eco/tb_mutants.patch
on the 1.0.1 bench, with the corrected job_ready rule of the interface
specification, section 3.2.

2 Results
=========

A first whole run on the same inputs passed every check but ``record``,
which wants a recorded row of the configuration in ``runs/signoff.csv``;
the second, with ``--record``, wrote it.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 40 changes
   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed     drop/VDD 0.6638 % (at most 1.2), drop/VSS 0.6613 %
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed     29 of 30 caught, 18 of 20 control
   PASS  goals        5 of 5 items passed     cells_added 140 (at most 170), cells_moved 0,
                                              nets_rerouted 259 (at most 260)
   SIGNOFF PASS hbs_top_eco: 32 passed; not applicable: faults, record

.. table:: Sign-off figures of the ECO'd top against release 1.0.1

   ================================  ===============  ===============
   Figure                            1.0.1 (r17)      1.1 ECO (r19)
   ================================  ===============  ===============
   setup slack                       +0.214 ns        +0.214 ns
   hold slack                        +0.078 ns        +0.078 ns
   workload power, saturated window  227.27 mW        227.53 mW
   cells added, moved, removed       n/a              140, 0, 0
   nets routed again                 n/a              259
   DRC and LVS                       clean            clean
   mutants, all and control          26 of 30, 19     29 of 30, 18
   top's drop at the window's power  0.663%           0.664%
   ================================  ===============  ===============

The project's own checks on the ECO'd top (``make measure-eco``, and
``make measure-eco-layout RUN_NAME=r19`` on this run's sign-off output)
gave the figures below, each against the same check on 1.0.1 (r17).

.. table:: Project checks of the ECO'd top

   =============================================  ===============  ===============
   Check                                          1.0.1 (r17)      1.1 ECO (r19)
   =============================================  ===============  ===============
   floorplan check, plain channels                29.76 um         29.76 um, pass
   scan shift, chains and longest                 88, 439          88, 448
   four-state reset run                           pass             pass
   flat clock insertion and skew                  3.894, 0.471 ns  3.894, 0.471 ns
   clock-path slew, slow and fast                 0.241, 0.180 ns  0.241, 0.180 ns
   flat setup and hold, worst mode and corner     +0.254, +0.094   +0.254, +0.094
   summed drop at 1.25 times the power, VDD/VSS   0.972%, 0.952%   0.973%, 0.954%
   merged grid drop at 1.25 times, VDD/VSS        0.820%, 0.818%   0.821%, 0.819%
   worst strap of the top, 125 C limit            64.92%           64.92%
   worst tap of the top, 125 C limit              29.93%           29.96%
   key generation on the final netlists           23,743 cycles    23,743 cycles
   turnaround and lane interval, final netlists   9, 68 cycles     9, 68 cycles
   =============================================  ===============  ===============

3 Not checked
=============

The three configurations have not been rebuilt together from a clean
clone, and ``signoff run --release`` has not run on the ECO'd top. The
cluster's sign-off output was r17's and not run again.

``make measure-eco`` took 16 s and ``make measure-eco-layout`` 38 min 53 s
on twelve processors, and both passed.
