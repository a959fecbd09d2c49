# Pastorale-HBS

Pastorale-HBS is the WOTS+ hash-signature engine of a post-quantum security
coprocessor. It runs XMSS WOTS+ chains over SHA-256 (w = 16, 67 chains) for
key generation, signing and verification, with twelve SHA-256 compression
lanes in four hardened clusters and 16 SRAMs, in IHP SG13G2 at 136 MHz.
Descriptors arrive on a 64-bit stream, chain ends leave on another, and a
host controls the engine through a 32-bit register port on its own clock.

![Top level of release 2.0](runs/pictures/hbs_top_final.png)

## Release 2.0

Release 2.0 is built from commit 5599eb6 as the next tape-out base. It holds release
1.1's register LAST_JOB in the RTL as ordinary logic and reads ID revision
3 (0x48425303), and both levels are laid out again from the RTL with
islands of spare cells, so that a later fix after tape-out can be made in
metal and vias alone, and with ID bits 7:0 on tie-cell pairs that a metal
change can swap (specification, section 11). The top's grid gains
TopMetal1 rail feeders, and further feeders where rows end at the store's
memory halos, with eight strips of those rows kept free of cells where no
feeder fits; they take the top's worst strap from 64.9% to 30.35%
(60.74% with a current exponent of 1) of the DC limit at 125 C
(specification, section 9.1). Outlines, pins, pin order and supply taps
of both levels are release 1.1's, so integration's floorplan holds.

Run r24, `make signoff SIGNOFF_ARGS=--record` on a clean clone of that
commit with an empty `HOME` and the lock compared, built both levels from
the RTL to GDS and gave SIGNOFF PASS for `hbs_cluster` (30 checks) and
`hbs_top` (31), with `lock` passing at both levels and every project
check passing; `signoff run --release` then passed on both in the same
clone. The kit's extra DRC rules passed on the top's final GDS in a run
of their own. The run record is `runs/r24_release.rst`, and the figures
below are r24's unless another run is named. No item of 2.0 is open.
Later commits add release 2.1's fix (below) beside 2.0's sources, layout
scripts and constraints, which they leave as they are, and `make signoff`
now also builds and signs off the fix, so 2.0 alone is rebuilt from
5599eb6. The release notes
(`doc/release_notes.rst`) say what changed and why, and the integration
notes (`doc/integration.rst`) name the views to use and the spare plan
for a later change.

Release 1.1 (commit 29e713a, run r20), 1.0.1 (d25aef8, r17) and 1.0
(3f5625b, r16) stay buildable from their own commits.

## Release 2.1 in preparation

Release 2.1 is the first change after the 2.0 tape-out: a fix of 2.0's
routed and filled top in metal and vias alone, from the spare cells of
island 65 (specification, section 11.9). It adds STATUS bit 9
(`waited`), set in every `clk` cycle in which `job_valid` is 1 and
`job_ready` 0 and cleared by a write of 1, and reads ID revision 4
(0x48425304) from its tie cells (interface specification, sections 3.2
and 5.2). The RTL and bench changes are patches in `eco/` that make
applies to a copy, so `rtl/` and `tb/` still build 2.0. `flow/hbs_top_eco/`
finds the taps, the island and the reset net by query, joins the spares,
routes only the touched nets with every other net held, and checks the
result; `signoff/hbs_top_eco.toml` signs it off with the base layers,
pins, outline and clock tree frozen and TopMetal2 and TopVia2 held.

Run r25 built the fix on r24's build and checked it there: 0 cells
added, removed, moved or resized and 23 nets routed again, its targets;
only Metal2 to Metal5 and Via1 to Via4 differ from 2.0's GDS; every
sign-off check of `hbs_top_eco` passed in its runs on that layout, in
groups, and the project's checks of the fixed top passed
(`runs/r25_top_fix.rst`, figures below). Run r26, `make signoff`
without options on a clean clone of c1e39ad, rebuilt the same layouts
and gave SIGNOFF PASS for `hbs_cluster` (31 checks) and `hbs_top` (32)
with every project check passing; `hbs_top_eco` failed only its record,
which held release 1.1's fixed top. A run with `--record` (SIGNOFF PASS,
32) wrote 2.1's record, and the fixed top's sign-off on 70b0bd3 then
passed 33 checks with the record compared (`runs/r26_make_signoff.rst`).
The release run, `make signoff` on a clean clone of the
release commit, which now builds 2.0 again and then the fix, is still to
be made.

## Targets and results

The 2.0 column gives r24's figures for both levels; the 1.1 column gives
release 1.1's (r20: the ECO'd top with 1.0.1's cluster). The 2.1 column
gives the fixed top's figures from run r25 in the working build, ahead
of its release run, with 2.0's cluster.

| Target | Required | 2.0 (r24) | 1.1 (r20) | 2.1 fix (r25, working build) |
|---|---|---|---|---|
| cluster sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, lock compared, recorded; release bars passed (31) | SIGNOFF PASS, 30 checks | 2.0's cluster, unchanged |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, lock compared, recorded; release bars passed (32); DRC and LVS clean | SIGNOFF PASS, 32 checks (ECO'd top) | every check of hbs_top_eco passed in r25's runs on the working build, in groups, lock compared; whole run r26 on a clean build: SIGNOFF PASS, 32 checks with `--record`, 33 with the record compared; release bars not run |
| key generation, two back to back | 25,000 cycles or fewer for the first | 23,743 on the RTL (46,647 for both); on the final netlists of both levels 23,743 (46,647), all 538 chain-end beats equal to the model's | 23,743 (46,647) | 23,743 on the patched RTL (46,647); on the fixed netlist 23,743 (46,647), all 538 beats equal to the model's |
| turnaround, last result to the dependent job | 11 port cycles (14 lane to queue) | 9 in every case, on the RTL and the placed and the final netlists | 9 | 9 on the fixed netlist |
| lane interval | 68 cycles | 68 in all 8,681 saturated intervals | 68 | 68 in all 8,681 saturated intervals, on the fixed netlist |
| cluster setup and hold | 0 or more | +0.564 ns, +0.084 ns | +0.483 ns, +0.071 ns | unchanged |
| top setup and hold | 0 or more | +0.094 ns, +0.083 ns | +0.214 ns, +0.078 ns | +0.094 ns, +0.083 ns; flag D +2.140 ns, +0.132 ns |
| flat setup and hold, both modes and corners | 0 or more | +0.089 ns, +0.059 ns | +0.254 ns, +0.094 ns | +0.089 ns, +0.059 ns |
| clock insertion, flat over both levels | 5.1 ns | 3.810 ns | 3.894 ns | 3.810 ns |
| clock skew, flat over both levels | 0.8 ns | 0.514 ns | 0.471 ns | 0.514 ns |
| clock skew within a cluster | 0.6 ns | 0.329 ns | 0.449 ns | 0.329 ns |
| clock-path transition, every clock net, both modes, slow and fast | 0.30 ns (constraints) | 0.240 ns slow, 0.184 ns fast | 0.241 ns, 0.180 ns | 0.240 ns slow, 0.184 ns fast |
| register clock-pin slew at typical | 150 ps (sign-off) | cluster 110 ps, top 118 ps | top 112 ps | top 118 ps |
| port skew | 0.5 ns (sign-off, with macros) | cluster 0.110 ns, top 0.149 ns | top 0.108 ns | top 0.149 ns |
| workload power, saturated window (every lane busy) | none | 236.57 mW over 2.50 to 342.39 us; cluster 47.32 mW over 1.35 to 173.47 us | 227.53 mW; cluster 45.99 mW | 236.57 mW over 2.50 to 342.39 us |
| static drop, summed over both levels, at 1.25 times the window's power | 2% per rail | 0.765% VDD, 0.838% VSS | 0.973%, 0.954% | 0.765% VDD, 0.838% VSS |
| merged grid, fed only at the ten taps, at 1.25 times the power | 2% drop | 0.723% VDD, 0.724% VSS | 0.821%, 0.819% | 0.723% VDD, 0.724% VSS |
| current density of the top at 1.25 times the power, exponent 2 (exponent 1) | 35% (70%) of the 125 C limit | strap 30.35% (60.74%); via array 10.49% (20.99%); tap 30.35% (60.74%) | strap 64.92% (129.9%), via 15.55%, tap 29.93% | strap 30.35% (60.74%); via array 10.49%; tap 30.35% |
| current density of the cluster at 1.25 times the power | 70% of the 125 C limit | strap 32.48% (65.00% with exponent 1), via 7.72%, tap 19.20% | strap 32.92% | unchanged |
| spare islands: reach, share | 150 um cluster, 200 um top; 1 to 2.5% cluster, 1 to 3% top | cluster 50 islands, farthest cell 135.0 um, 1.75%; top 128 islands, 189.7 um, 2.82% | none | top 128 islands, 8 spares used, farthest cell 189.7 um, 2.82% |
| ID revision tie pairs | beside their readers, fixed | 8 of 8 | none | 8 of 8; bits 0 to 2 moved, ID reads 0x48425304 |
| plain channels between clusters | 30 um or narrower | 29.76 um, all three | 29.76 um | 29.76 um, all three |
| TopMetal2 spacing (TM2.bR), plates, edges, feed points, drawing grid | none | none | none | none |
| cluster utilization | 52% | 51.56% with spares | 50.8% | unchanged |
| outlines and pins | release 1.1's | equal, 467 cluster and 393 top pins (`make views-compare`) | | equal to 2.0's, 393 pins (`make eco-views-compare`) |
| coverage | 90% lines and branches | cluster 100% and 99.1%, top 99.8% and 99.4% | top 99.8%, 99.4% | top 99.8% and 99.4% (patched RTL) |
| mutants | 26 of 30, 14 of 20 control | cluster 30 and 19, top 29 and 18; 10, 11 and 93 proved equivalent | top 29 and 18 | top 29 and 19 of the patched RTL; survivors 12 (the row 4 clock mutant) and 106 |
| scan chains | 450 flip-flops or fewer, shift through each | cluster 399, top 447; all 20 and 88 chains shift | top 448 | 447; all 88 chains shift, order and length equal to 2.0's |
| no control output unknown after reset | none | none, each reset and both | none | none, each reset and both (patched RTL) |
| hand-off constraints stand alone | no source of a tool's file | all four read alone and equal the constraints | ECO'd top's both | both modes read alone |
| kit's extra DRC rules on the top's GDS | run once, markers fixed or listed | passed on the final GDS (862 rules, 0 violations counted) | not run | failed in r25 on rule 3.1, 8,192 markers on the kit's SRAM pins inside the clusters, checked flat (open) |
| fix: cells added, removed, moved, resized | 0 each (specification, section 11.9) | n/a | n/a | 0, 0, 0, 0 |
| fix: nets routed again | 23 or fewer | n/a | n/a | 23 |
| fix: mask layers changed | Metal1 to TopMetal1 and their vias only | n/a | n/a | Metal2 to Metal5, Via1 to Via4 (`make mask-compare`) |

The DC limit at 125 C is an estimate: the kit gives its limits for 105 C,
and the project derates them by Black's equation with a current exponent
of 2 and an activation energy of 0.9 eV to 0.4997 times the kit's value,
and gives each figure also with an exponent of 1 (0.2497 times), the
estimate's largest uncertainty (specification, section 9).

## What is closed and what is open

Closed (run r24, commit 5599eb6): both levels of release 2.0 give SIGNOFF
PASS from a clean clone with the lock compared, and again with the
release bars. Every project check of `make measure` and `make
measure-layout` passes, the top's current density among them (worst
strap 30.35% of the 125 C limit, 60.74% with exponent 1). The kit's
extra DRC rules passed on the top's final GDS, which equals r24's. LAST_JOB and
ID revision 3 are RTL, the spare islands and the ID revision pairs stand
at both levels and pass the spare check, and the abstracts keep release
1.1's outlines and pins. The mutants that earlier benches left as
equivalent by reading (10, 11 and 93) are proved equivalent at the
ports. `signoff/pending` holds no row of 2.0. Its one row,
`hbs_top_eco_extra:drc:rule/metal1_pin_Offgrid`, names the one item of 2.1's
extra DRC run that failed, so any other item of that check still fails.

Open: nothing of release 2.0.

Release 2.1, in run r25 on the working build (commits up to the one
that records it): the fix meets its targets (0 cells added, removed,
moved or resized, 23 nets routed again), only Metal2 to Metal5 and Via1
to Via4 differ from 2.0's GDS, every sign-off check of `hbs_top_eco`
passed in its runs there (in groups, since a whole run was ended by the
out-of-memory killer beside the extra DRC run), and every project check
of the fixed top passed. `make ci` passed on a clean clone of commit
ab466cb with an empty `HOME`. Still open for 2.1:

- The release run, `make signoff` on a clean clone of the release
  commit with the lock compared, giving SIGNOFF PASS for all three
  configurations in one run each and then `--release`, with the rebuilt
  2.0 top equal to r24's by SHA-256.
- The kit's extra DRC rules on the fixed GDS failed in r25 on rule 3.1
  (Metal1 pin off the 5 nm grid), with all 8,192 reported markers inside
  the clusters, which that run checked flat because its copy of the
  build lacked the cluster's sign-off output. The shapes are the kit's
  SRAM pins (256 off the grid in its cell `RM_IHPSG13_1P_BLDRV`), which
  sign-off holds as a black box elsewhere, and the fix changed no Metal1
  shape. The run is to be made again with the cluster held as passed, as
  in r24.
- Mutant 106 is neither proved nor caught: a bounded check on
  `hbs_cluster` holds no result while the top returns each credit
  within 11 cycles and fails at 12, and that the top always does so is
  an argument, not a proof (tests README, section 13.7). The cluster's
  survivor 99 is proved equal at the ports under stated assumptions.
- After the fix, island 65 has no NAND2, MUX2, BUF4 or OAI21 left, so a
  later fix near the register port reaches up to 296.7 um (425.4 um for
  an OAI21) for those cells.
- The flag's hold from `job_valid` keeps +0.132 ns, and the job stream's
  input setup fell from +1.521 ns to +1.012 ns.

Weaknesses that stay listed:

- The DC limit at 125 C is an estimate. With exponent 1 the cluster's
  worst rail reads 65.00% of the limit (32.48% with exponent 2, against
  the cluster's 70%), and the clusters' own worst rail in the merged grid
  81.17% (40.56%).
- Eight strips of the store's rows (57,545 um2) are kept free of cells,
  because a spine of the other net leaves no room for a rail feeder
  there.
- Hold at sign-off is +0.084 ns in the cluster, +0.083 ns at the top and
  +0.059 ns flat over both levels, a few tens of picoseconds after the 0.05 ns
  uncertainty, and the flat setup slack is +0.089 ns.
- Mutant 106 of the top's draw (a held result that the top never
  produces) survives, with the bounded check above.
- 7 of 23,208 compare points of the top's RTL comparison rest on random
  cycles, as before.
- Power leaves out glitches, since sign-off's activity comes from a run
  without cell delays.
- Test patterns must be made again for the 2.0 chains.
- The bench accepts a host register answer of up to 6 `host_clk` cycles
  within 5 cycles of a host reset, 3 more than the interface
  specification, section 5.1, allows (tb README, section 8).

## Use

The test command, which continuous integration runs on every landing, is

    make ci

It runs the model's tests, the testbenches with coverage and mutants at
both levels and on the patched 2.1 RTL, the start stamp runs, the cluster's flow through stitched
placement with its equivalence and floorplan checks (spare islands
included), the top's floorplan check, and the early sign-off of both
levels. `make signoff` builds every level from a clean
checkout to GDS, writes and checks the hand-off views, compares the
abstracts with release 1.1's, checks that the committed supply sources
are the layout's, runs `make measure`, the mutant proofs, the whole
sign-off of both levels and `make measure-layout`, which includes the
spare check. It signs off the cluster first and then both tops, whose
sign-off judges the cluster from the cluster's own run, and names the
run in the grid's figures by the commit unless `RUN_NAME` is given. A release run passes `SIGNOFF_ARGS=--record` and then runs
`signoff run --release` on each level, and the kit's extra DRC rules run
on the top apart, at `-j 3` (release notes, section 7). `make signoff` also fixes the
rebuilt 2.0 top for release 2.1 and signs off `hbs_top_eco`, and `make
hbs_top_eco`, `make measure-eco`, `make measure-eco-layout` and `make
eco-handoff` build, check and hand off the fixed top alone. `make hbs_cluster` and
`make hbs_top` build each level into `build/`, `make handoff` gathers the
views of both into `build/handoff/`, and after a change of the layout
`make handoff-commit` copies the text views into `handoff/` for the next
commit.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS signs a level off. Synthesis, layout, simulation and
equivalence run on the team's tools, which `tools/README.rst` lists with
their versions and steps. Pictures and layout reads use OpenROAD and
KLayout, the mutant proofs use Yosys and SymbiYosys with Z3, and the
reference model needs only Python 3.

## Documents

The folder `doc/` holds the Pastorale-HBS specification (design, budgets,
memories, clocks, floorplan, grid, scan, and the spare islands and ID
revision in section 11), the interface specification (ports, formats,
registers and resets), the integration notes (views, pins, supply taps,
clocks, resets, test, budgets, power, spares), the release notes of 2.0
and the design review (findings and what covers each). The testbenches
and the project's own checks are described beside them in `tb/` and
`tests/`, and the runs in `runs/`.
