.. ------------------------------------------------------------------
.. README.rst   table of the deciding runs
.. ------------------------------------------------------------------

=====================
Pastorale-HBS runs
=====================

Each run that decided something has a record in this folder. The table
gives the stage each run reached and its main figures. Slack is at the
slow corner (1.08 V, 125 C) with 5% derates and 0.22 ns setup uncertainty,
with ideal clocks before the clock tree. Hold, overflow and DRC figures
come only from routed runs, and no run has been routed yet.

.. table:: Runs

   ====  ===========  =============================  ==================  ========  =========  ======  ========  =====  ====================
   Run   Level        Stage reached                  Commit              WNS (ns)  TNS (ns)   Hold    Overflow  DRC    Cell area (um2)
   ====  ===========  =============================  ==================  ========  =========  ======  ========  =====  ====================
   r01   hbs_cluster  detailed placement             f14a809             +0.608    0          n/a     n/a       n/a    743,737
   r02   hbs_top      scan stitch (failed)           before 84 -> 88     n/a       n/a        n/a     n/a       n/a    n/a
   r03   hbs_top      detailed placement             f14a809             +0.165    0          n/a     n/a       n/a    775,768
   r04   both         bench, coverage, mutants       034ba62             n/a       n/a        n/a     n/a       n/a    n/a
   ====  ===========  =============================  ==================  ========  =========  ======  ========  =====  ====================

The records are r01_cluster_place.rst, r02_top_chains.rst,
r03_top_place.rst and r04_function.rst.
