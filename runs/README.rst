.. ------------------------------------------------------------------
.. README.rst   table of the deciding runs
.. ------------------------------------------------------------------

=====================
Pastorale-HBS runs
=====================

Each run that decided something has a record in this folder. The table
gives the stage each run reached and its main figures. Slack is at the
slow corner (1.08 V, 125 C) with 5% derates and 0.22 ns setup uncertainty,
with ideal clocks before the clock tree and propagated clocks after it.
Hold is at the fast corner. Skew and insertion are those of ``clk`` at
the slow corner, of the level itself or, marked f, flat over both levels.
Overflow gives nets against tracks where the global route stopped. Slack
and DRC of a routed run are sign-off's.

.. table:: Runs

   ====  ===========  =============================  ==================  ========  =========  ======  ========  =========  ========  =====  ====================
   Run   Level        Stage reached                  Commit              WNS (ns)  TNS (ns)   Hold    Skew      Insertion  Overflow  DRC    Cell area (um2)
   ====  ===========  =============================  ==================  ========  =========  ======  ========  =========  ========  =====  ====================
   r01   hbs_cluster  detailed placement             f14a809             +0.608    0          n/a     n/a       n/a        n/a       n/a    743,737
   r02   hbs_top      scan stitch (failed)           before 84 -> 88     n/a       n/a        n/a     n/a       n/a        n/a       n/a    n/a
   r03   hbs_top      detailed placement             f14a809             +0.165    0          n/a     n/a       n/a        n/a       n/a    775,768
   r04   both         bench, coverage, mutants       034ba62             n/a       n/a        n/a     n/a       n/a        n/a       n/a    n/a
   r05   hbs_cluster  global route (failed)          after 30af77f       +0.621    0          +0.006  n/a       n/a        571/306   n/a    n/a
   r06   hbs_cluster  GDS, sign-off runs 1 and 2     after 30af77f       +0.254    0          +0.046  n/a       n/a        0         0      779,118
   r07   hbs_top      clock tree (failed)            after 30af77f       -0.711    -6.394     +0.065  n/a       n/a        n/a       n/a    n/a
   r08   hbs_cluster  sign-off run 3: SIGNOFF PASS   bba6b5a             +0.254    0          +0.046  n/a       n/a        0         0      779,118
   r09   hbs_top      GDS, sign-off timing, layout   after 10afc9a       -0.452    -15.8      +0.046  n/a       n/a        0         n/a    789,113
   r10   hbs_cluster  GDS, whole sign-off            4792511             +0.456    0          +0.043  0.231     1.474      0         0      778,200
   r11   hbs_top      GDS, sign-off timing (E)       2488403             +0.078    0          +0.022  n/a       n/a        0         n/a    933,498
   r12   both         make signoff, clean clone      04a2c7e             +0.078    0          +0.022  0.864 f   5.218 f    0         0      939,986 (top)
   r13   hbs_cluster  GDS, whole sign-off            bb95700             +0.706    0          +0.061  0.178     1.472      0         0      777,485
   r14   both         key generation on netlists     986defe on r12      n/a       n/a        n/a     n/a       n/a        n/a       n/a    n/a
   r15   hbs_top      whole sign-off (failed)        a2760ba, 3f5625b    +0.045    0          +0.092  0.551     n/a        0         n/a    913,850
   r16   both         make signoff, clean clone      3f5625b             +0.214    0          +0.078  0.471 f   3.894 f    0         0      934,079 (top)
   r17   both         make signoff, clean clone      d25aef8             +0.214    0          +0.078  0.471 f   3.894 f    0         0      934,079 (top)
   r18   hbs_top      ECO of 1.1, sign-off groups    ce77395             +0.214    0          +0.078  0.471 f   3.894 f    0         0      938,827
   r19   hbs_top      ECO'd top, whole sign-off      0077165             +0.214    0          +0.078  0.471 f   3.894 f    0         0      938,827
   r20   all three    make signoff, clean clone      29e713a             +0.214    0          +0.078  0.471 f   3.894 f    0         0      938,827 (ECO'd top)
   r21   both         whole sign-off (failed)        3426784             +0.205    0          +0.037  0.514 f   3.898 f    0         0      982,445 (top)
   r22   both         cluster sign-off (stopped)     9ff1fe5             +0.564    0          +0.084  n/a       n/a        n/a       0      780,865 (cluster)
   r23   both         make signoff, clean clone      33474e9             +0.196    0          +0.078  0.456 f   3.779 f    n/a       0      982,695 (top)
   r24   both         make signoff, clean clone      5599eb6             +0.094    0          +0.083  0.514 f   3.810 f    n/a       0      977,461 (top)
   r25   hbs_top_eco  metal fix, sign-off groups     ba7abbf, a7c41c2    +0.094    0          +0.083  0.514 f   3.810 f    n/a       0      977,461 (fixed top)
   r26   all three    make signoff, clean clone      c1e39ad, 70b0bd3    +0.094    0          +0.083  n/a       n/a        n/a       0      977,461 (both tops)
   ====  ===========  =============================  ==================  ========  =========  ======  ========  =========  ========  =====  ====================

Each run's record in this folder carries its number and a short name;
r22 is described in r23's record. Overflow is n/a for r23 and r24 because the
routed repair's incremental global route leaves congestion that the
detailed route then clears (0 violations at sign-off); r20's logs show
the same. Pictures of the layouts are in ``pictures/``.
``hbs_top_final.png`` and ``hbs_top_clock.png`` show r24's final top of
release 2.0 and its clock nets and clock cells, and
``hbs_cluster_final.png`` and ``hbs_cluster_clock.png`` the cluster, which
r23 and r24 built byte for byte alike. The pictures
of r16's layouts are in the commits of release 1.0.

``hbs_top_eco_final.png`` shows the ECO'd top of r18 and r19, which r20
rebuilt byte for byte and drew again the same, as it did the four
pictures above, and
``hbs_top_eco_west.png`` and ``hbs_top_eco_east.png`` its two changed
regions (the register port and register block, and the intake's context
registers), with only the wires of the nets that reach a new cell.
