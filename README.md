# Pastorale-HBS

Pastorale-HBS is the WOTS+ hash-signature engine of a post-quantum security
coprocessor. It runs XMSS WOTS+ chains over SHA-256 (w = 16, 67 chains) for
key generation, signing and verification, with twelve SHA-256 compression
lanes in four hardened clusters and 16 SRAMs, in IHP SG13G2 at 136 MHz.
Descriptors arrive on a 64-bit stream, chain ends leave on another, and a
host controls the engine through a 32-bit register port on its own clock.

![Top level after routing](runs/pictures/hbs_top_final.png)

## Release 1.0.1

Release 1.0.1 is commit d25aef8. Run r17, `make signoff` on a clean clone
of that commit with an empty `HOME`, rebuilt both levels from the frozen
RTL (commit 4b75107) to GDS and gave SIGNOFF PASS at both levels with the
workload power taken over the benches' saturated windows, and every
project check of `make measure` and `make measure-layout` passed, the grid
script among them against the DC limit at 125 C. `signoff run --release`
passed on both levels after it. The figures below are r17's unless another
run is named. Later commits change only documents, records and
`runs/signoff.csv`, which r17 recorded. The release notes
(`doc/release_notes.rst`) say what changed since 1.0 and give the figures
against every target, and `handoff/` holds the committed text views.

Release 1.0 is commit 3f5625b (run r16) and stays buildable from it. r17's
layouts, netlists and GDS are r16's byte for byte: 1.0.1 changes the
workload power's window, the current limit and a comment of the
constraints, not the design.

## Release 1.1 in preparation

Release 1.1 adds the core register LAST_JOB (0x30, the op and job_id of
the job that JOBS_OUT counted last) and reads ID revision 2 (0x48425302),
as the interface specification gives in section 5.2. The change is made
as a functional ECO on the routed and filled 1.0.1 top, not as a new
layout (specification, section 11). `rtl/`, `tb/`, the constraints and the
base flow scripts stay as in 1.0.1, so make still builds the 1.0.1 top as
the ECO's base. The change stands as patches in `eco/`: make applies them
to a copy under `build/hbs_top_eco/src`, synthesizes that copy with the
top's frozen settings as the equivalence reference, and runs the ECO stage
(`flow/hbs_top_eco/`) on the 1.0.1 database. `signoff/hbs_top_eco.toml`
signs the ECO'd top off, with a `[frozen]` table that keeps ports, pins,
pin order, outline, placement and clock tree against the 1.0.1 layout.

The ECO's own targets and figures (run r18, layout and the sign-off groups
named there; run r19, the ECO'd top's whole sign-off and the project's
checks on the same build, commit 0077165):

| ECO target | Required | Measured (r18) |
|---|---|---|
| ECO'd top's sign-off | SIGNOFF PASS | SIGNOFF PASS, 32 checks, recorded (r19, commit 0077165, this session's build); DRC and LVS clean, drop 0.664% VDD, 227.5 mW over the window |
| project checks on the ECO'd top | as for 1.0.1 | `make measure-eco` and `make measure-eco-layout` pass (r19): flat setup and hold +0.254 and +0.094 ns, summed drop at 1.25 times 0.973% VDD, worst strap 64.9% of the 125 C limit, key generation 23,743 cycles on the final netlists |
| cells added | 170 or fewer (specification, section 11.3) | 140: 36 scan flip-flops, 36 mux4, 18 AND-OR, 15 decode, 18 repeaters, 6 select, 7 scan-enable and 4 clock leaf buffers |
| base cells moved, resized or removed | 0 | 0; 446 fill cells taken out under new cells, 299 put back in the gaps |
| nets routed again | 260 or fewer | 259: 140 new nets and 119 base nets that gained a pin, no other net |
| top setup and hold at sign-off | 0 or more | +0.214 ns, +0.078 ns (1.0.1: the same) |
| flat clock insertion and skew | 5.1 ns, 0.8 ns | 3.894 ns, 0.471 ns (new sinks 3.545 to 3.737 ns slow) |
| scan chains | 450 flip-flops or fewer | chains 0 and 2 at 448, 80 and 83 at 447; all 88 shift |

Release 1.1 is not yet signed off: the clean rebuild of all three
configurations, `make signoff RUN_NAME=...` on a clean clone with the lock
compared and then `signoff run --release`, has not been run. Release
1.0.1 stays the released block.

## Targets and results

| Target | Required | Measured (r17) |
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
| workload power, saturated window (every lane busy) | none | block 227.3 mW over 2.50 to 342.39 us of 344.7 us, of which the top's own logic 43.31 mW; cluster 45.99 mW over 1.35 to 173.47 us of 175.2 us (whole runs, r16: 225.4 mW, 43.12 mW and 45.58 mW) |
| static drop, summed over both levels, at 1.25 times the window's power | 2% per rail | 0.972% VDD, 0.952% VSS (0.778% and 0.762% at the window's power) |
| both levels merged, fed only at the ten taps, at 1.25 times the power | 2% drop, 70% of the DC limit at 125 C | 0.820% VDD, 0.818% VSS; worst strap 64.9%, via array 18.1%, tap 29.5% of the 125 C limit (32.4%, 9.0%, 14.8% of the kit's 105 C value) |
| current density of each level at 1.25 times the power | 70% of the DC limit at 125 C | top 64.9% strap, 15.6% via, 29.9% tap (32.4%, 7.8%, 15.0% of the kit's value); cluster 32.9% strap, 8.4% via, 18.7% tap (16.5%, 4.2%, 9.3%) |
| plain channels between clusters | 30 um or narrower | 29.76 um, all three (floorplan check) |
| TopMetal2 spacing (TM2.bR), plates, edges, feed points, drawing grid | none | none; closest wide TopMetal2 pair 14 um apart; no shape off the 5 nm grid outside the kit's SRAM models |
| cluster utilization | 52% | 50.8% |
| outlines | 1.92 mm2 cluster, 30.5 mm2 top | 1.919 mm2, 30.46 mm2 |
| coverage | 90% lines and branches | cluster 100% and 99.1%, top 99.8% and 99.4% |
| mutants | 26 of 30, 14 of 20 control | cluster 30 and 19, top 26 and 19, each by its own bench |
| scan chains | 450 flip-flops or fewer, shift through each | cluster 394, top 439; all 20 and 88 chains shift |
| no control output unknown after reset | none | none, each reset and both |
| hand-off constraints stand alone | no source of a tool's file | all four read alone and equal the constraints |

The DC limit at 125 C is an estimate: the kit gives its limits for 105 C,
and the project derates them by Black's equation (current exponent 2,
activation energy 0.9 eV) to 0.4997 times the kit's value (specification,
section 9).

## What is closed and what is open

Closed: both levels are signed off in one clean rebuild, with the
workload power over the saturated window of each bench's workload run
and the grid held to 70% of the DC limit at 125 C at 1.25 times that
power; nothing was over, so the grid is unchanged (run r17). The top's
clock tree meets the flat insertion and skew targets (specification,
section 8.2, runs r15 and r16), and the constraints' comment on the
clock-path limit now gives that section's trunk. The hand-off views are
committed, and sign-off's `rebuilt` check compares them with every
rebuild. Key generation, turnaround and lane interval are measured on the
final netlists of both levels (`make measure-netlist`, part of
`make measure-layout`).

Open: `signoff/pending` lists nothing. Release 1.1 is open as above.
Weaknesses that stay listed:

- The DC limit at 125 C is an estimate. The worst strap, a Metal1 rail of
  the top, reads 64.9% of it, 5.1 points under the limit; with a current
  exponent of 1 in place of 2 it would read 130%.
- Hold at sign-off is +0.071 ns in the cluster and +0.078 ns at the top,
  a few tens of picoseconds beyond the 0.05 ns uncertainty.
- Mutant survivors of each bench's draw are listed with their reasons in
  `tb/README.rst`. Of the 1.0.1 top bench's five, mutant 30 is now caught
  by the verify run's schedule check and mutant 21 by the intake wait run
  of the release 1.1 bench; 10 is equivalent at the ports, 14 needs 2^27
  cycles of run time, and 106 needs a held result that the top never
  produces.
- The interface specification said that job_ready falls for single
  cycles within a descriptor. The release 1.1 bench found it low for two
  cycles in verification traffic on the 1.0.1 RTL too, while the context
  store serves the builder and the lanes first. The design does this by
  intent; section 3.2 is corrected, and the 1.1 bench checks the
  corrected rule. The 1.0.1 bench keeps the old rule, which none of its
  runs breaks.
- Power leaves out glitches, since sign-off's activity comes from a run
  without cell delays.

## Use

The test command, which continuous integration runs on every landing, is

    make ci

It runs the model's tests, the testbenches with coverage and mutants at
both levels and on the release 1.1 patches, the cluster's flow through stitched placement with its
equivalence and floorplan checks, the top's floorplan check, and the early
sign-off of both levels. `make signoff RUN_NAME=rNN` builds every level from a clean
checkout to GDS, the ECO'd top included, writes and checks the hand-off
views, checks that the committed supply sources are the layout's, runs
`make measure` and `make measure-eco`, the whole sign-off of the cluster,
the 1.0.1 top and the ECO'd top, and `make measure-layout` and
`make measure-eco-layout`. `make hbs_cluster` and
`make hbs_top` build each level into `build/`, `make handoff` gathers the
views of both into `build/handoff/`, and after a change of the layout
`make handoff-commit` copies the text views into `handoff/` for the next
commit. `make hbs_top_eco` runs the ECO on the built 1.0.1 top, and
`make eco-handoff` and `make eco-handoff-commit` do the same for its views
in `handoff/hbs_top_eco`.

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
notes of 1.0.1 and the design review (findings and what covers each). The
testbenches and the project's own checks are described beside them in
`tb/` and `tests/`, and the runs in `runs/`.
