# Pastorale-HBS

Pastorale-HBS is the WOTS+ hash-signature engine of a post-quantum security
coprocessor. It runs XMSS WOTS+ chains over SHA-256 (w = 16, 67 chains) for
key generation, signing and verification, with twelve SHA-256 compression
lanes in four hardened clusters and 16 SRAMs, in IHP SG13G2 at 136 MHz.
Descriptors arrive on a 64-bit stream, chain ends leave on another, and a
host controls the engine through a 32-bit register port on its own clock.

![Top level after routing](runs/pictures/hbs_top_route.png)

## Targets and results

Figures come from the run named beside each; runs are recorded in `runs/`.
The RTL has not changed since commit 034ba62 apart from the top's scan chain
count, and the cluster's sign-off ran on the build of commit bba6b5a.

| Target | Required | Measured | Run |
|---|---|---|---|
| key generation, two back to back | 25,000 cycles or fewer for the first | 23,743 | bench workload, r04 |
| second job early, midway, in the drain | first job within 25,000 | 23,743, 23,743, 23,578 | bench overlap, r04 |
| turnaround, last result to the dependent job in a queue | 14 cycles or fewer | 12 (F1 last, the only case a key generation reaches) | `tests/turnaround`, RTL and placed netlist |
| lane interval | 68 cycles | 68 in all 3,997 saturated intervals | `tests/turnaround` |
| placed slack, slow corner | -0.37 ns or better | cluster +0.608 ns, top +0.165 ns | r01, r03 |
| cluster sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks) | r08 |
| cluster setup and hold, routed | 0 or more | +0.254 ns, +0.046 ns | r08 |
| cluster static drop | 0.4% | 0.097%, fed at the TopMetal2 crossings | r09 (`--only ir`) |
| cluster clock insertion and skew | 2.0 ns share, 0.6 ns | 1.467 ns, 0.215 ns | r06, r08 |
| coverage | 90% lines and branches | 99.8% and 99.4% (top bench) | r04 |
| mutants | 26 of 30, 14 of 20 control | top pass; cluster pass with its own bench | r04, r08 |
| cluster utilization | 52% | 51.5% routed | r06 |
| scan chains | 450 flip-flops or fewer, shift through each | cluster 394, top 438; all 108 chains shift | `tests/scan_shift` |
| no control output unknown after reset | none | none, each reset and both | `tests/reset_x` |
| top routing | no overflow, no marker | none, and no antenna violation | r09 |
| top setup and hold, sign-off timing | 0 or more | -0.452 ns (pending), +0.046 ns | r09 |
| top static drop | 1.2% | 10.4% VDD, 7.5% VSS (pending) | r09 |
| top sign-off | SIGNOFF PASS | not run whole (drc, lvs, equivalence and gate runs not reached) | r09 |
| clock insertion, flat over both levels | 5.1 ns | 4.689 ns | `tests/clock_tree` on r09 |
| clock skew, flat over both levels | 0.8 ns (0.6 ns in a cluster) | 0.983 ns (pending); 0.327 ns in a cluster | `tests/clock_tree` on r09 |
| flat setup and hold | 0 or more | -0.354 ns (pending), +0.025 ns | `tests/flat_timing` on r09 |
| summed static drop of both levels | 1.6% | 10.51% VDD, 7.61% VSS (pending) | `tests/grid` on r09 |
| current density | 56% of the LEF limit | top 398% on a Metal1 rail (pending); cluster 12.7% | `tests/grid` on r09 |
| TopMetal2 spacing (TM2.bR) | 5 um where a line is over 5 um wide and runs 50 um | no violation | `tests/grid` on r09 |

## What is closed and what is open

Closed: the specification, interface specification and review table; the
reference model; the full RTL at both levels; the top-level and cluster
testbenches with coverage and mutants; constraints for both modes; the flow
for both levels to GDS on their designed floorplans; the cluster's views
and its SIGNOFF PASS on the build of commit bba6b5a; the top routed with
the clusters merged into its GDS; the turnaround, lane interval, scan
shift, four-state reset, clock tree, flat timing and grid measurements.

Open: the top's sign-off, which misses setup by 0.452 ns and static drop by
a factor of eight (a new top grid is needed) and has not run whole; the
cluster's sign-off on the flow as it now stands, since the routing and ECO
scripts changed for the top after the cluster's passing run; the misses of
the project's scripts listed in `signoff/pending` (flat skew, flat setup,
summed drop, current density); current density on one merged grid of both
levels (second review case S2); the cluster's control mutants by the
top-level bench alone, which a release counts; the hand-off views of the
top. The design is not signed off, and the RTL is not frozen.

## Use

The test command, which continuous integration runs on every landing, is

    make ci

It runs the model's tests, the testbenches with coverage and mutants at
both levels, the cluster's flow through stitched placement with its
equivalence and floorplan checks, the top's floorplan check, and the early
sign-off of both levels. `make measure` runs the project's own
measurements, and `make signoff` builds every level to GDS and runs the
whole sign-off of each, followed by `make measure-layout`.
`make hbs_cluster` and `make hbs_top` build each level to GDS
into `build/`. `make model-test` runs the reference model's tests alone.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS signs a level off. Synthesis, layout, simulation and
equivalence run on the team's tools, which `tools/README.rst` lists with
their versions and steps. Pictures and layout reads use OpenROAD, and the
reference model needs only Python 3.

## Documents

- `doc/specification.rst`: the design, budgets, memories, clocks, floorplan, grid and scan.
- `doc/interface.rst`: ports, formats, registers and resets.
- `doc/design_review.rst`: review findings and what covers each.
- `runs/README.rst`: the runs and their records.
