.. ------------------------------------------------------------------
.. r25_top_fix.rst   metal fix of release 2.1 in the working build
.. ------------------------------------------------------------------

==================================================
r25 Release 2.1 metal fix, working build
==================================================

1 Run
=====

The fix of section 11.9 of the Pastorale-HBS specification was built by
``make hbs_top_eco hbs_top_eco-views eco-handoff-commit`` on a copy of
run r24's build, whose top DEF and GDS are release 2.0's (SHA-256
4b10ade0 and 5128d1e6, ``eco/base.sha256``). Its sign-off, the project's
checks of the fixed top and the kit's extra DRC rules then ran on that
build. The layout stages are those of commit ba7abbf, whose later
changes touch no input of them, and the bench is that of commit a7c41c2.
It is not the release run of 2.1, which builds every level from a
clean clone of the release commit with ``make signoff``.

2 Fix
=====

The edit stage found island 65 (249.7 um from the taps' centre), the core
reset net ``reset_tree0_4_4_6_1_0_out`` and every tap by query, joined
eight spares and moved the three ID bit nets. The route stage held 61,476
nets as special wiring and routed the 23 touched nets and 3 held nets
that lay over pins without a wire (``_07839_``, ``_07874_``,
``net32132``, over the tie-low cell of ID bit 1 and its neighbours). The
first route without that rule stopped on that pin::

   [ERROR DRT-0073] No access point for u_regport.u_revision.g_bit\[1\].u_low/L_LO (sg13g2_tielo).

The wires written back into the database had no route violation, no open
and no antenna fault. Without the island's BUF4 on the ``job_valid``
branch the flow's hold slack into the flag's D was 0.093 ns, and 0.134 ns
with it. A rebuild of every stage gave the same DEF and GDS byte for
byte (SHA-256 3e92f406 and 912d5538).

.. figure:: pictures/hbs_top_fix_final.png
   :width: 60%

   The fixed top, cells and macros, equal in placement to 2.0's

.. figure:: pictures/hbs_top_fix_wires.png
   :width: 100%

   The fix's 26 routed nets over the placed cells of the west end, island
   65 at the top left of the register port

3 Sign-off
==========

The fix's configuration ran on the working build in three runs of
``signoff run signoff/hbs_top_eco.toml``, each with the lock compared.
The first ran every check but those that need the 2.1 bench, which was
not yet written. It passed all 25 that it ran, among them ``frozen``,
``equiv``, ``rtl``, ``drc``, ``lvs`` and the fix's cell targets, and
failed ``ir`` and the key generation goal, whose workload run read STATUS
bit 9 set where the 2.0 bench expected 0. The later runs, with the 2.1
bench, passed ``bench`` (16 runs), ``coverage``, ``power``, ``ir``,
``gatesim`` (24 of 24) and every timing check. The patched RTL's function
checks, ``mutants`` among them, passed in ``make function-hbs_top_eco``,
also on a clean clone with an empty ``HOME``. A whole run of the
configuration was started last and passed its first 23 checks, then the
out-of-memory killer ended it while the extra DRC run and a CI run used
the same machine, so no single run on this build gave SIGNOFF PASS; the
release run is to give it.

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  slack        45 of 45 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed      236.57 mW over 2,499 to 342,385 ns
   PASS  ir           2 of 2 items passed      0.582% at most
   PASS  mutants      2 of 2 items passed      29 of 30, 19 of 20 control
   goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0),
          nets_rerouted 23 (at most 23)

The table below gives the fix's paths at sign-off, in 2.0's layout (run
r24's output) and in the fixed one. Setup is at the slow corner and hold,
removal and the output hold at the fast corner, in function mode.

.. table:: Paths of the fix at sign-off, before and after

   ==============================  ============  ============
   Path                            2.0 (r24)     2.1 fix (r25)
   ==============================  ============  ============
   flag D, setup                   tied          +2.140 ns
   flag D, hold (from job_valid)   tied          +0.132 ns
   flag RESET_B, recovery          tied          +2.620 ns
   flag RESET_B, removal           tied          +1.409 ns
   STATUS read (read_data[9] D)    +4.214 ns     +3.757 ns
   STATUS read, hold               +0.282 ns     +0.283 ns
   from job_valid, setup           +1.521 ns     +1.012 ns
   from job_valid, hold            +0.237 ns     +0.132 ns
   job_ready output, setup         +2.045 ns     +2.045 ns
   job_ready output, hold          +0.535 ns     +0.535 ns
   worst setup, whole top          +0.094 ns     +0.094 ns
   worst hold, whole top           +0.083 ns     +0.083 ns
   ==============================  ============  ============

The job stream's input lost 0.51 ns of setup, about twice section 11.9's
estimate from the added loads, and keeps 1.012 ns. ``job_ready``'s output
path is untouched. The flag's hold from ``job_valid`` is the top's
thinnest hold path after the clusters' scan inputs (+0.083 ns), with the
island's BUF4 in it.

4 Project checks
================

``make measure-eco`` passed every part on the fixed top, and the parts of
``make measure-eco-layout`` ran on the sign-off output above, one at a
time beside the extra DRC run (section 5) to keep memory in hand. The
table below gives their figures against r24's for 2.0.

.. table:: Project checks of the fixed top against 2.0

   ===========================================  ====================  ====================
   Check                                        2.0 (r24)             2.1 fix (r25)
   ===========================================  ====================  ====================
   floorplan, final layout                      pass                  pass
   four-state reset, each reset and both        no unknown output     no unknown output
   scan shift, 88 chains, longest               447                   447
   chain order against 2.0                      n/a                   88 chains, 7,060
                                                                      members, equal
   spare check: islands, farthest cell, share   128, 189.7 um, 2.82%  128, 189.7 um, 2.82%,
                                                                      8 spares used
   mask layers that differ from 2.0             n/a                   Metal2 to Metal5,
                                                                      Via1 to Via4
   abstract against 2.0: outline, pins          n/a                   equal, 393 of 393
   clock insertion and skew, flat               3.810 ns, 0.514 ns    3.810 ns, 0.514 ns
   clock-path slew, slow and fast               0.240 ns, 0.184 ns    0.240 ns, 0.184 ns
   flat setup and hold, both modes              +0.089 ns, +0.059 ns  +0.089 ns, +0.059 ns
   summed drop at 1.25 times the power          0.765%, 0.838%        0.765%, 0.838%
   merged grid drop                             0.723%, 0.724%        0.723%, 0.724%
   top strap, exponent 2 (1)                    30.35% (60.74%)       30.35% (60.74%)
   top via array, tap                           10.49%, 30.35%        10.49%, 30.35%
   drawing grid                                 pass                  pass
   ===========================================  ====================  ====================

The used spares leave island 65 without a NAND2, MUX2, BUF4 or OAI21, so
for those kinds the nearest spare now stands up to 296.7 um from a
function cell (425.4 um for the OAI21), beyond the plan's 200 um. The
spare check reports this without failing, since its reach rule counts
islands.

5 Extra DRC rules
=================

``signoff run signoff/hbs_top_eco_extra.toml --only drc -j 3`` ran on a
copy of the fixed top's DEF and GDS (SHA-256 912d5538) from 16:12, with
the processors and memory shared with the runs above. A first start at
15:02 was stopped after the out-of-memory killer ended one of its parts
while an unrelated sign-off ran beside it. The second run took 13,405 s
and failed on one rule:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 13405 s
           fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: metal1_pin layer
           is Offgrid (All features are on a drawing grid of 5 nm)' at (5995.08, 2481.58)
           in hbs_top ...
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)

Every one of the 8,192 markers in the report lies inside the outline of
a cluster, none in the top's own area. The copy that the run read held
the cluster's views but not the cluster's sign-off output, so sign-off
checked the clusters flat instead of holding them as black boxes that
passed their own run, as it did in r24's run of 2.0. The fix changed no
Metal1 shape (``make mask-compare``). A read of the GDS files after the
run found the shapes: the kit's SRAM layout holds 256 Metal1 pin shapes
off the 5 nm grid, all in its cell ``RM_IHPSG13_1P_BLDRV``, and the
cluster's GDS holds 512, its two SRAMs' and no other. Sign-off holds the
kit's SRAM as a black box at either level, but inside the clusters that
it checked flat the SRAM cells were checked. The item stays open until
the run is made again on a build with the cluster's sign-off output. It
is listed in ``signoff/pending`` under the key
``hbs_top_eco_extra:drc:rule/metal1_pin_Offgrid``, which excuses that
rule alone: a marker of any other rule of the extra deck still ends the
run with SIGNOFF FAIL. The row was first written under the key
``hbs_top_eco_extra:drc``, which would have excused every item of the
check, and was narrowed to the one item that the run reported.

6 Open
======

- The release run of 2.1 is still to be made.
- The kit's extra DRC rules failed on the fixed GDS with 8,192 markers of
  rule 3.1 (Metal1 pin off the 5 nm grid), on the kit's SRAM pins inside
  the clusters, which this run checked flat (section 5).
- No single sign-off run of ``hbs_top_eco`` on this build covers every
  check; the groups above do.
- Mutant 106 stays a survivor with a bounded check (tests README,
  section 13.7).
- Island 65 has no NAND2, MUX2, BUF4 or OAI21 left.
- Test patterns must be made again for 2.1, whose flag flip-flop now
  captures its logic.
