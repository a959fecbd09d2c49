# Pastorale-HBS

Pastorale-HBS is the WOTS+ hash-signature engine of a post-quantum security
coprocessor. It runs XMSS WOTS+ chains over SHA-256 (w = 16, 67 chains) for
key generation, signing and verification, with twelve SHA-256 compression
lanes in four hardened clusters and 16 SRAMs, in IHP SG13G2 at 136 MHz.
Descriptors arrive on a 64-bit stream, chain ends leave on another, and a
host controls the engine through a 32-bit register port on its own clock.

![Top level after routing](runs/pictures/hbs_top_final.png)

## Release 1.0

Release 1.0 is commit 3f5625b. Run r16, `make signoff` on a clean clone of
that commit with an empty `HOME`, rebuilt both levels from the frozen RTL
(commit 4b75107) to GDS and gave SIGNOFF PASS at both levels, and every
project check of `make measure` and `make measure-layout` passed. The
figures below are r16's unless another run is named. Later commits change
only documents, records, pictures and `runs/signoff.csv`, which r16
recorded. The release notes (`doc/release_notes.rst`) give the figures
against every target, and `handoff/` holds the committed text views.

## Targets and results

| Target | Required | Measured (r16) |
|---|---|---|
| cluster sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, recorded |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, recorded; DRC and LVS clean |
| key generation, two back to back | 25,000 cycles or fewer for the first | 23,743 on the RTL and on the final netlists of both levels (46,647 for both) |
| turnaround, last result to the dependent job | 11 port cycles (14 lane to queue) | 9 in every case, on the final netlists |
| lane interval | 68 cycles | 68 in all 8,681 saturated intervals |
| cluster setup and hold | 0 or more | +0.483 ns, +0.071 ns |
| top setup and hold | 0 or more | +0.214 ns, +0.078 ns |
| flat setup and hold, both modes and corners | 0 or more | +0.254 ns, +0.094 ns |
| clock insertion, flat over both levels | 5.1 ns | 3.894 ns |
| clock skew, flat over both levels | 0.8 ns | 0.471 ns |
| clock skew within a cluster | 0.6 ns | 0.449 ns |
| clock-path transition, every clock net, both modes, slow and fast | 0.30 ns (constraints) | 0.241 ns slow, 0.180 ns fast |
| register clock-pin slew at typical | 150 ps (sign-off) | cluster 106 ps, top 108 ps |
| port skew | 0.5 ns (sign-off, with macros) | cluster 0.135 ns, top 0.099 ns |
| static drop, summed over both levels, at 1.25 times the workload power | 2% per rail | 0.968% VDD, 0.948% VSS (0.775% and 0.759% at the workload power) |
| both levels merged, fed only at the ten taps, at 1.25 times the power | 2% drop, 70% of the LEF's DC limit | 0.816% VDD, 0.813% VSS; worst strap 32.4%, via array 9.0%, tap 14.6% |
| current density of each level at 1.25 times the power | 70% of the LEF's DC limit | top 32.4% strap, 7.8% via, 14.8% tap; cluster 16.5% strap, 4.2% via, 9.2% tap |
| TopMetal2 spacing (TM2.bR), plates, edges, feed points, drawing grid | none | none; closest wide TopMetal2 pair 14 um apart; no shape off the 5 nm grid outside the kit's SRAM models |
| cluster utilization | 52% | 50.8% |
| outlines | 1.92 mm2 cluster, 30.5 mm2 top | 1.919 mm2, 30.46 mm2 |
| coverage | 90% lines and branches | cluster 100% and 99.1%, top 99.8% and 99.4% |
| mutants | 26 of 30, 14 of 20 control | cluster 30 and 19, top 26 and 19, each by its own bench |
| scan chains | 450 flip-flops or fewer, shift through each | cluster 394, top 439; all 20 and 88 chains shift |
| no control output unknown after reset | none | none, each reset and both |
| hand-off constraints stand alone | no source of a tool's file | all four read alone and equal the constraints |

The workload power is 225.4 mW for the block (each cluster 45.6 mW from
its own bench run), from the sign-off power checks of r16.

## What is closed and what is open

Closed: both levels are signed off in one clean rebuild. The top's clock
tree meets the flat insertion and skew targets with a trunk on wide Metal5
and TopMetal1, clock gates copied beside their registers and a 0.30 ns
clock-path limit (specification, section 8.2, runs r15 and r16). The flow
reads the kit's via resistance, as sign-off does. The cluster's memory ties
stand beside their pins, and its memory channel is 120 um (run r13). The
cut-layer current limit is read per via, as the kit's process
specification gives it. The hand-off views are committed, and sign-off's
`rebuilt` check compares them with every rebuild. Key generation,
turnaround and lane interval are measured on the final netlists of both
levels (`make measure-netlist`, part of `make measure-layout`).

Open: `signoff/pending` lists nothing. Weaknesses that stay listed:

- The kit gives its DC current limits for 105 C, and the project applies
  them unchanged to the 125 C currents.
- The workload power is averaged over the whole bench run, ramps
  included, so it may lie slightly under the sustained peak.
- Hold at sign-off is +0.071 ns in the cluster and +0.078 ns at the top,
  a few tens of picoseconds beyond the 0.05 ns uncertainty.
- Mutant survivors of each bench's draw are listed with their reasons in
  `tb/README.rst`.
- The comment above the clock-path limit in the constraints still names
  the 2 mm trunk spacing of an earlier trial. The trunk's stages are 1.5 mm
  (specification, section 8.2). The comment is copied into the committed
  hand-off constraints, so it is to be corrected with the next rebuild of
  the views.

## Use

The test command, which continuous integration runs on every landing, is

    make ci

It runs the model's tests, the testbenches with coverage and mutants at
both levels, the cluster's flow through stitched placement with its
equivalence and floorplan checks, the top's floorplan check, and the early
sign-off of both levels. `make signoff` builds every level from a clean
checkout to GDS, writes and checks the hand-off views, checks that the
committed supply sources are the layout's, runs `make measure`, the whole
sign-off of each level and `make measure-layout`. `make hbs_cluster` and
`make hbs_top` build each level into `build/`, `make handoff` gathers the
views of both into `build/handoff/`, and after a change of the layout
`make handoff-commit` copies the text views into `handoff/` for the next
commit.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS signs a level off. Synthesis, layout, simulation and
equivalence run on the team's tools, which `tools/README.rst` lists with
their versions and steps. Pictures and layout reads use OpenROAD and
KLayout, and the reference model needs only Python 3.

## Documents

The folder `doc/` holds the Pastorale-HBS specification (design, budgets,
memories, clocks, floorplan, grid and scan), the interface specification
(ports, formats, registers and resets), the integration notes (views,
pins, supply taps, clocks, resets, test, budgets, power), the release
notes of 1.0 and the design review (findings and what covers each). The
testbenches and the project's own checks are described beside them in
`tb/` and `tests/`, and the runs in `runs/`.
