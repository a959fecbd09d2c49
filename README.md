# Pastorale-HBS

Pastorale-HBS is the WOTS+ hash-signature engine of a post-quantum security
coprocessor. It runs XMSS WOTS+ chains over SHA-256 (w = 16, 67 chains) for
key generation, signing and verification, with twelve SHA-256 compression
lanes in four hardened clusters and 16 SRAMs, in IHP SG13G2 at 136 MHz.
Descriptors arrive on a 64-bit stream, chain ends leave on another, and a
host controls the engine through a 32-bit register port on its own clock.

![Top level of release 1.1 after the ECO](runs/pictures/hbs_top_eco_final.png)

## Release 1.1

Release 1.1 is commit 29e713a. It adds the core register LAST_JOB
(0x30, the op and job_id of the job that JOBS_OUT counted last) and reads
ID revision 2 (0x48425302), as the interface specification gives in
section 5.2, and corrects that specification's rule for `job_ready`
(section 3.2). The change is made as a functional ECO on the routed and
filled 1.0.1 top, not as a new layout (specification, section 11): the
outline, ports, pins, pin order, supply taps, every base cell's place and
the clock tree are 1.0.1's, and the clusters are 1.0.1's views.

Run r20, `make signoff SIGNOFF_ARGS=--record` on a clean clone of that
commit with an empty `HOME` and the lock compared, built the cluster and
the 1.0.1 top from the frozen RTL to GDS, byte for byte as r17, ran the
ECO on that top, and gave SIGNOFF PASS for `hbs_cluster`, `hbs_top`
(1.0.1) and `hbs_top_eco` (the ECO'd top), with `lock` passing at every
level and `[frozen]` holding; every project check of `make measure`,
`make measure-eco`, `make measure-layout` and `make measure-eco-layout`
passed. `signoff run --release` then passed on all three in the same
clone. The run record is `runs/r20_release.rst`, and the figures below
are r20's unless another run is named. Later commits change only
documents and records; r20's recorded figures equal those already in
`runs/signoff.csv`. The release notes (`doc/release_notes.rst`) say what
changed and why, and the integration notes (`doc/integration.rst`,
section 2.3) name the views to use: `handoff/hbs_top_eco` and
`build/handoff/hbs_top_eco` for the top, `handoff/hbs_cluster` and
`build/handoff/hbs_cluster` for the cluster.

`rtl/`, `tb/`, the constraints and the base flow scripts stay as in
1.0.1. The change stands as patches in `eco/`: make applies them to a copy
under `build/hbs_top_eco/src`, synthesizes that copy with the top's frozen
settings as the equivalence reference, and runs the ECO stage
(`flow/hbs_top_eco/`) on the 1.0.1 database. `signoff/hbs_top_eco.toml`
signs the ECO'd top off, with a `[frozen]` table that keeps ports, pins,
pin order, outline, placement and clock tree against the 1.0.1 layout.

The ECO's own targets (specification, section 11.3) and figures:

| ECO target | Required | Measured (r20) |
|---|---|---|
| cells added | 170 or fewer | 140: 36 scan flip-flops, 36 mux4, 18 AND-OR, 15 decode, 18 repeaters, 6 select, 7 scan-enable and 4 clock leaf buffers |
| base cells moved, resized or removed | 0 | 0; 446 fill cells taken out under new cells, 299 put back in the gaps |
| nets routed again | 260 or fewer | 259: 140 new nets and 119 base nets that gained a pin, no other net |
| frozen against the 1.0.1 top | ports, pins, pin order, outline, placement, clock tree | all held; the clock tree's exceptions are only the 36 new sinks and 4 new leaf buffers |
| scan chains | 450 flip-flops or fewer | chains 0 and 2 at 448, 80 and 83 at 447; all 88 shift |

## Release 1.0.1

Release 1.0.1 is commit d25aef8 (run r17) and stays buildable from it;
make still builds its top as the ECO's base. Release 1.0 is commit
3f5625b (run r16). r17's layouts, netlists and GDS are r16's byte for
byte, and r20's base layouts are r17's.

## Targets and results

The ECO'd top's column gives r20's figures for `hbs_top_eco` with the
cluster's; the 1.0.1 column gives r17's, which r20's rebuild of the base
repeated byte for byte.

| Target | Required | 1.1, ECO'd top (r20) | 1.0.1 (r17) |
|---|---|---|---|
| cluster sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, lock compared, recorded; release bars passed | SIGNOFF PASS, 29 checks, recorded |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 32 checks, lock compared, `[frozen]` held, recorded; release bars passed; DRC and LVS clean | SIGNOFF PASS, 30 checks, recorded; DRC and LVS clean |
| key generation, two back to back | 25,000 cycles or fewer for the first | 23,743 on the patched RTL and on the final netlists (46,647 for both) | 23,743 on the RTL and on the final netlists of both levels (46,647 for both) |
| turnaround, last result to the dependent job | 11 port cycles (14 lane to queue) | 9 in every case, on the final netlists | 9 in every case, on the final netlists |
| lane interval | 68 cycles | 68 in all 8,681 saturated intervals | 68 in all 8,681 saturated intervals |
| cluster setup and hold | 0 or more | +0.483 ns, +0.071 ns (the cluster is 1.0.1's) | +0.483 ns, +0.071 ns |
| top setup and hold | 0 or more | +0.214 ns, +0.078 ns | +0.214 ns, +0.078 ns |
| flat setup and hold, both modes and corners | 0 or more | +0.254 ns, +0.094 ns | +0.254 ns, +0.094 ns |
| clock insertion, flat over both levels | 5.1 ns | 3.894 ns | 3.894 ns |
| clock skew, flat over both levels | 0.8 ns | 0.471 ns | 0.471 ns |
| clock skew within a cluster | 0.6 ns | 0.449 ns | 0.449 ns |
| clock-path transition, every clock net, both modes, slow and fast | 0.30 ns (constraints) | 0.241 ns slow, 0.180 ns fast | 0.241 ns slow, 0.180 ns fast |
| register clock-pin slew at typical | 150 ps (sign-off) | top 112 ps | cluster 106 ps, top 108 ps |
| port skew | 0.5 ns (sign-off, with macros) | top 0.108 ns | cluster 0.135 ns, top 0.099 ns |
| workload power, saturated window (every lane busy) | none | 227.53 mW over 2.50 to 342.39 us of 344.7 us | 227.3 mW over the same window, of which the top's own logic 43.31 mW; cluster 45.99 mW over 1.35 to 173.47 us of 175.2 us |
| static drop, summed over both levels, at 1.25 times the window's power | 2% per rail | 0.973% VDD, 0.954% VSS (0.779% and 0.763% at the window's power) | 0.972% VDD, 0.952% VSS |
| both levels merged, fed only at the ten taps, at 1.25 times the power | 2% drop, 70% of the DC limit at 125 C | 0.821% VDD, 0.819% VSS; worst strap 64.9%, via array 18.1%, tap 29.6% of the 125 C limit | 0.820% VDD, 0.818% VSS; worst strap 64.9%, via array 18.1%, tap 29.5% of the 125 C limit |
| current density of the top at 1.25 times the power | 70% of the DC limit at 125 C | 64.9% strap, 15.6% via, 30.0% tap (32.4%, 7.8%, 15.0% of the kit's value) | 64.9% strap, 15.6% via, 29.9% tap |
| plain channels between clusters | 30 um or narrower | 29.76 um, all three | 29.76 um, all three |
| TopMetal2 spacing (TM2.bR), plates, edges, feed points, drawing grid | none | none | none |
| cluster utilization | 52% | 50.8% (1.0.1's cluster) | 50.8% |
| outlines | 1.92 mm2 cluster, 30.5 mm2 top | 1.919 mm2, 30.46 mm2 (1.0.1's) | 1.919 mm2, 30.46 mm2 |
| coverage | 90% lines and branches | top 99.8% and 99.4% on the patched RTL | cluster 100% and 99.1%, top 99.8% and 99.4% |
| mutants | 26 of 30, 14 of 20 control | top 29 and 18 on the patched RTL | cluster 30 and 19, top 26 and 19 |
| scan chains | 450 flip-flops or fewer, shift through each | top 448; all 88 chains shift | cluster 394, top 439; all 20 and 88 chains shift |
| no control output unknown after reset | none | none, each reset and both | none, each reset and both |
| hand-off constraints stand alone | no source of a tool's file | both modes read alone on the ECO'd netlist and equal the constraints | all four read alone and equal the constraints |

The DC limit at 125 C is an estimate: the kit gives its limits for 105 C,
and the project derates them by Black's equation (current exponent 2,
activation energy 0.9 eV) to 0.4997 times the kit's value (specification,
section 9).

## What is closed and what is open

Closed (run r20, commit 29e713a): release 1.1 is signed off. A clean
clone rebuilt the cluster and the 1.0.1 top byte for byte as r17 (final
DEF, netlist and GDS of both levels, and `build/handoff/SHA256SUMS`), ran
the ECO on that top, and gave SIGNOFF PASS for all three configurations
with the lock compared at every level, and again with the release bars.
The ECO'd top keeps ports, pins, pin order, outline, placement and clock
tree of 1.0.1 (`[frozen]`), meets its own targets of cells added, cells
moved and nets routed again, and passes every project check that the
base passes. The hand-off views of the ECO'd top are committed in
`handoff/hbs_top_eco`, and sign-off's `rebuilt` check compares them with
every rebuild.

Open: `signoff/pending` lists nothing. Weaknesses that stay listed:

- The DC limit at 125 C is an estimate. The worst strap, a Metal1 rail of
  the top, reads 64.9% of it, 5.1 points under the limit; with a current
  exponent of 1 in place of 2 it would read 130%.
- Hold at sign-off is +0.071 ns in the cluster and +0.078 ns at the top,
  a few tens of picoseconds beyond the 0.05 ns uncertainty.
- The ECO's 259 nets routed again leave one net of margin under its own
  target of 260.
- Mutant survivors of each bench's draw are listed with their reasons in
  `tb/README.rst`. The release 1.1 bench leaves 11 (the same gate as the
  1.0.1 bench's 10, equivalent at the ports), 93 (`row_final` without
  reset, equivalent at the ports: it is always written before it is read,
  found by reading the RTL) and 106 (a held result that the top never
  produces). Of the 1.0.1 bench's five, the 1.1 bench catches 21 and 30;
  10 is equivalent at the ports and 14 needs 2^27 cycles of run time.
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
`make measure-eco-layout`. A release run passes
`SIGNOFF_ARGS=--record` and then runs `signoff run --release` on each
configuration (release notes, section 7). `make hbs_cluster` and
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
(ports, formats, registers and resets), the ECO of release 1.1 in the
specification's section 11, the integration notes (views,
pins, supply taps, clocks, resets, test, budgets, power), the release
notes of 1.1 and the design review (findings and what covers each). The
testbenches and the project's own checks are described beside them in
`tb/` and `tests/`, and the runs in `runs/`.
