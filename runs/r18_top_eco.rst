.. ------------------------------------------------------------------
.. r18_top_eco.rst   release 1.1 change on the routed 1.0.1 top
.. ------------------------------------------------------------------

=========================================
r18 Top level, ECO of release 1.1
=========================================

1 Run
=====

The change of release 1.1 (LAST_JOB at word 0x0C, the finish_job
register behind it, and ID revision 2) was made on the routed and filled
top of release 1.0.1 with ``make hbs_top_eco hbs_top_eco-views`` on
commit ce77395, on the 1.0.1 build of both levels and the reference
synthesis of ``make eco-synth``. The result was judged by ``signoff run
signoff/hbs_top_eco.toml --only
equiv,frozen,placement,routing,antenna,slack,clocks,electrical,structure,crossings``,
and then by ``--only frozen,goals`` once the clock tree's exceptions were
listed. A shift through every chain (``make hbs_top_eco-scan``) and the
flat clock measurement (``tests/clock_tree/run.sh`` with ``TOP_SIGNOFF``
and ``TOP_LAYOUT`` set to the ECO's) ran on the result. A clean rebuild of
the ECO's stages gave the signed-off DEF byte for byte.

2 Method
========

No base cell was moved, resized or removed. The 140 new cells were placed
in free rows near the logic that they serve, on sites where no other net's
Metal1, Metal2 or Via1 covers their pins, and only the fill cells under
them were taken out. The changed nets were routed in a session of their
own, with every other net held as special wiring, and their wires were
written back into the database and checked there. A first trial with the
router on the whole database moved 143 to 260 neighbouring nets; held, it
moved none.

.. table:: Cells added

   ==================  =====  =================================================
   Cell                Count  Use
   ==================  =====  =================================================
   sg13g2_sdfrbpq_2    18     finish_job
   sg13g2_sdfrbpq_1    18     u_registers.last_job
   sg13g2_mux4_1       36     next state of both registers
   sg13g2_a21o_1       18     LAST_JOB into the read registers
   sg13g2_buf_8        24     18 repeaters on finish_job, 6 select buffers
   sg13g2_buf_4        4      clock leaf buffers
   sg13g2_buf_2        7      scan-enable buffers
   decode and ID       15     nor4, and3, inv, and2, or2, nor2b
   ==================  =====  =================================================

The select of HOST_ANSWER, core_access and the ID read are taken from the
base's own decode. Of 36 new sinks, 14 hang on twelve existing leaves of ``clk``
and 22 on four new leaf buffers. The new flip-flops went into four chains.

.. table:: Chains that took the new flip-flops

   =====  ======  =====
   Chain  Before  After
   =====  ======  =====
   0      439     448
   2      439     448
   80     438     447
   83     438     447
   =====  ======  =====

3 Results
=========

Sign-off passed every group that was run. frozen failed once on the 36
new sinks and four leaf buffers of the clock tree, which are now listed
under its exceptions.

.. table:: Sign-off figures against release 1.0.1

   =================================  ==========  ==========
   Figure                             1.0.1       ECO
   =================================  ==========  ==========
   setup, slow corner                 +0.214 ns   +0.214 ns
   hold, fast corner                  +0.078 ns   +0.078 ns
   hold, slow corner                  +0.332 ns   +0.306 ns
   clock skew                         0.270 ns    0.269 ns
   port skew                          0.099 ns    0.108 ns
   register clock-pin slew, typical   108 ps      112 ps
   router violations                  0           0
   wire length                        9,277,982   9,374,760
   cells added, removed, moved        n/a         140, 0, 0
   nets routed again                  n/a         259
   flat clock insertion               3.894 ns    3.894 ns
   flat clock skew                    0.471 ns    0.471 ns
   =================================  ==========  ==========

The new sinks arrive at 3.545 to 3.737 ns at the slow corner and 1.639 to
1.701 ns at the fast corner, within the top's own sinks (3.503 to
3.803 ns and 1.598 to 1.716 ns). The flow's own timing gave the new paths
+1.185 ns of setup and +0.217 ns of hold, and the shift paths +0.164 ns of
hold, so no repair was needed. The flow's worst setup at the top fell
from +0.521 to +0.480 ns, on a port path whose budget counts from the
mean arrival of 36 more registers. Equivalence with the reference was
proved register by register, and all 88 chains shifted, the longest 448.

4 Not checked
=============

DRC, LVS, power, drop, the bench on the final netlist and the committed
views were not run. The goals of the whole run for key generation and die
area need groups that were not run, and nets routed again stand one under
their goal of 260.
