# Pastorale-HBS

Pastorale-HBS is the WOTS+ hash-signature engine of a post-quantum security
coprocessor. It runs XMSS WOTS+ chains over SHA-256 (w = 16, 67 chains) for
key generation, signing and verification, with twelve SHA-256 compression
lanes in four hardened clusters and 16 SRAMs, in IHP SG13G2 at 136 MHz.
Descriptors arrive on a 64-bit stream, chain ends leave on another, and a
host controls the engine through a 32-bit register port on its own clock.

![Top level after placement](runs/pictures/hbs_top_place.png)

## Targets and results

The figures come from commit f14a809 unless the run says otherwise. Runs
are recorded in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| key generation, two back to back | 25,000 cycles or fewer for the first | 23,743 | bench workload, r04 |
| second job arriving early, midway, in the drain | first job within 25,000 | pass in all three | bench overlap, r04 |
| turnaround, last result to the dependent job in a queue | 14 cycles or fewer | 12 in every case (RTL, private test of the top's author) | not yet a project script |
| lane interval | 68 cycles | RTL assertion holds in every bench run | r04 |
| core clock, placed | worst slack -0.37 ns or better | cluster +0.608 ns, top +0.165 ns (ideal clocks) | r01, r03 |
| coverage | 90% lines and branches | 99.8% lines, 99.4% branches | r04 |
| mutants | 26 of 30, 14 of 20 control | top passes; cluster control 13 of 20 | r04 |
| cluster utilization | 52% | 49.6% placed | r01 |
| scan chains | 450 flip-flops or fewer | cluster 394, top 438 | r01, r03 |
| clock insertion, skew, IR drop, current density, TM2 spacing | see the specification | not run | |
| sign-off at both levels | SIGNOFF PASS | not run | |

## What is closed and what is open

Closed: the specification, interface specification and review table; the
reference model; the full RTL at both levels; the self-checking testbench
with coverage; constraints for both modes; the flow from synthesis to
detailed placement for both levels on their designed floorplans; the
equivalence proof of the cluster's stitched netlist; the early sign-off of
both levels.

Open: the clock trees, routing, GDS and hand-off views; the full sign-off
run at each level; the project's own scripts for turnaround on the final
netlist, scan shift, the four-state reset run, flat timing, insertion and
skew, IR sum, current density and TopMetal2 spacing; the cluster's control
mutants (listed in `signoff/pending`); the current-density check on one
merged grid (second review case S2). The design is not signed off.

## Use

The test command, which continuous integration runs on every landing, is

    make ci

It runs the model's tests, the testbench with coverage and mutants at both
levels, the cluster's flow through stitched placement with its
equivalence and floorplan checks, and the early sign-off of both levels.
`make hbs_cluster` and `make hbs_top` build each level through placement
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
