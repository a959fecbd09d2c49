.. ------------------------------------------------------------------
.. r26_make_signoff.rst   make signoff without options on a clean clone
.. ------------------------------------------------------------------

==========================================================
Run r26: make signoff without options, and 2.1's record
==========================================================

1 Runs
======

``make signoff``, with no option, ran on a clean clone of commit c1e39ad
with an empty ``HOME``, in a folder where sign-off compares the project
with the locked limits, from 08:58 to 11:32, at the default of 8
threads on processors 0 to 7. It exited with status 2: every step ran,
and only the record check of ``hbs_top_eco`` failed (section 2).

``signoff run signoff/hbs_top_eco.toml -j 8 --record`` then ran on the
same build from a clone of c1e39ad, with its own ``--out``, and wrote
the fixed top's figures to ``runs/signoff.csv`` (commit 70b0bd3).
``signoff run signoff/hbs_top_eco.toml -j 8``, from a clone of 70b0bd3
on the same build with its own ``--out``, then compared the fixed top
with that record.

Two earlier starts are not records: one on 8cafe7b at 6 threads was
stopped after 14 minutes, and one on 2f7ca8d ran to the end, with the
cluster's sign-off beside the tops'. The 2f7ca8d run's top failed
``levels``, ``lvs`` (inside ``hbs_cluster``), ``drc`` (8,192 markers of
rule 3.1 on the memories' pins inside the clusters, checked flat) and
``record`` (power 47.273 mW, the clusters not counted), because the top's
run began before the cluster's had passed. Commit c1e39ad signs the
cluster off first.

2 Verdicts
==========

::

   SIGNOFF PASS hbs_cluster: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS hbs_top: 32 passed; not applicable: frozen, faults
   SIGNOFF FAIL hbs_top_eco (not signed off): 32 passed; failed: record; not applicable: faults
           fail cell_area_um2: 9.7746e+05, recorded as 9.3883e+05 (within 1.88e+04)
           fail excepted_endpoints: 14456, recorded as 14450 (within 0.02)
           fail power_mw: 236.57, recorded as 227.53 (within 4.55)
           fail wire_length_um: 9.8246e+06, recorded as 9.3748e+06 (within 1.87e+05)
   SIGNOFF PASS hbs_top_eco: 32 passed; not applicable: faults, record     (--record, c1e39ad)
   SIGNOFF PASS hbs_top_eco: 33 passed; not applicable: faults             (70b0bd3)
           PASS  record       20 of 20 items passed, 0 s

``lock`` passed in every run. The fixed top's record had been release
1.1's ECO'd top (run r19), a different layout; the rows of
``hbs_cluster`` and ``hbs_top`` are r24's and passed unchanged.

3 Project checks
================

Every project check of ``make signoff`` passed (26 of 26 verdicts
PASS). The 2.0 layouts equal release 2.0's::

   build/hbs_top/11_final.def: OK
   build/hbs_top/hbs_top.gds: OK
   build/hbs_cluster/11_final.def: OK
   build/hbs_cluster/hbs_cluster.gds: OK
   build/handoff/hbs_cluster/hbs_cluster.lef: 467 pins against 467, 0 differ in name, direction, use, layer or shape
   build/handoff/hbs_top/hbs_top.lef: 393 pins against 393, 0 differ in name, direction, use, layer or shape
   build/handoff/hbs_top_eco/hbs_top.lef: 393 pins against 393, 0 differ in name, direction, use, layer or shape

The fixed top's DEF and GDS equal r25's byte for byte (SHA-256 3e92f406
and 912d5538), so every layout of r26 is one that r24 or r25 built, and
the pictures in ``pictures/`` drawn from r26's build equal the committed
ones byte for byte. A build of both levels at 8 threads on processors 7
to 14, from a clean clone of 8cafe7b, also gave layouts equal to
``eco/base.sha256`` (4 of 4 OK).

4 Not run
=========

A whole ``make signoff`` on 70b0bd3 or later was not run: that commit
changes only the record, and its check is the third ``hbs_top_eco`` run
above. The release bars (``--release``), the kit's extra DRC rules and
sign-off's density rules were not run.
