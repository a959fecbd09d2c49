.. ------------------------------------------------------------------
.. r04_function.rst   testbench, coverage and mutants at both levels
.. ------------------------------------------------------------------

==========================================
r04 Testbench, coverage and mutants
==========================================

1 Run
=====

``signoff run signoff/NAME.toml --only lock,design,bench,coverage`` and
then ``--only mutants`` ran at commit 034ba62 on both levels. The cluster
is tested where it stands, as ``dut.u_cluster0`` to ``dut.u_cluster3`` of
the top-level bench.

2 Result
========

The sign-off reports gave the lines below.

.. table:: Function checks

   ==========  ==============================================  ==================================
   Check       hbs_top                                         hbs_cluster
   ==========  ==============================================  ==================================
   bench       PASS, 16 of 16 items, 41 s                      PASS, 15 of 15 items, 39 s
   coverage    99.8% lines (1,220 of 1,222), 99.4% branches    PASS (same runs)
   mutants     all 26 of 30, control 19 of 20: PASS            all 27 of 30: PASS; control 13 of
                                                               20: FAIL (14 needed)
   ==========  ==============================================  ==================================

The workload run printed ``FIGURE keygen_cycles 23743`` for the first of two
key generations back to back, against the bound of 25,000, and the overlap
runs with the second descriptor early, midway and in the drain passed with
the first job inside the bound.

Survivors at the top (five) include a clock gate's clock inverted in one
row of a lane's next-job buffer, ``start_high[11]`` stuck at 0 in the job
cycle counter, and an intake pointer bit. The cluster's survivors are in
the lane's feed-forward hold and H0 reload, in the claim rotation and in the
return arbiter::

   fail control: 65 % (at least 70), 13 of 20 caught
   note: survivor 103 (control): rtl/hbs_lane.sv:88: 'phase <= LAST_ROUND_PHASE' stuck at 1
   note: survivor 108 (control): rtl/hbs_lane.sv:89: '!reload_pending' stuck at 1 ...

3 Diagnosis and next step
=========================

The top-level bench takes every result at once and dispatches regularly, so
the lane never holds a result over its next feed-forward and never waits to
reload H0. Those paths are reached only when the return credit is withheld.
A cluster-level bench that withholds it and sends jobs in bursts and gaps is
being added as a second bench of the cluster. The miss is listed in
``signoff/pending`` until it is caught.
