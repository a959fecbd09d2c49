.. ------------------------------------------------------------------
.. design_review.rst   review findings of Pastorale-HBS and their fixes
.. ------------------------------------------------------------------

===========================
Pastorale-HBS design review
===========================

The plan was reviewed before design work (R1 to R13), the plan again by
cases worked through it (S1 to S4), and the changes that the
microarchitecture made to the plan (C1 to C7) and the layout made to it
(L1 to L8), the change of the top grid to TopMetal2 spines and
open-area meshes (G1 to G6), the redesign of the top's clock tree
(K1 to K8), release 1.1's LAST_JOB register and its ECO on the routed
top (E1 to E16), release 2.0's spare islands, ID revision cells and
rail feeders (P1 to P10), the feeders at the memories' halos (H1 to
H6), and release 2.1's metal fix with STATUS bit 9 (F1 to F10), and the
table below
keeps each failing case with its severity, its fix and the test or run that
covers it. A case that blocks breaks a function or a target, and one that
costs margin eats into a budget without breaking it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At LANES 3 a key generation offers 201 step-0 jobs to 168 queue slots.
       A KEY result had no store row and waited in a top return register for
       a credit to build F1. With every queue full, the four return registers
       held KEY results, no slot was freed and the engine hung.
     - blocks
     - A KEY result goes to its chain's F midstate row, which is free because
       run-ahead of step s waits until F2 of step s - 1 is built. Every result
       has a row, so the return unit never waits for a queue credit.
       Dependent builds take credits and builder streams first.
     - workload (queues full), RTL assertion R1 (return credit bound in
       ``hbs_return``)
   * - R2
     - With two key generations back to back, least-advanced-first across
       contexts ranked the new context's step-0 chains first, and the first
       job took about 46,000 cycles. Ranking the older context first still let
       the younger one fill the in-order queues (about 33,000).
     - blocks
     - The older context always goes first, and the younger's jobs enter only
       a queue holding fewer than LANES jobs. Least-advanced-first applies
       within a context.
     - workload (``FIGURE keygen_cycles``), overlap runs (second job early,
       midway and in the drain)
   * - R3
     - KEY and F1 start only after the previous F2 has been built, so the F
       midstate always arrived after the F2 result. The planned 12-cycle path
       was taken by none of about 1,000 steps, and the path taken read two
       rows from one bank.
     - blocks
     - Turnaround is counted from the last of the three results to the next
       F2 in a queue. The banks are split so that the two other rows lie in
       different banks when F2 or F1 is last (12 cycles). MASK-last takes 13.
     - turnaround and lane-interval measurement, on the RTL and the final
       netlist
   * - R4
     - At LANES 4 with lanes 17 cycles apart, a six-beat dispatch burst with
       write priority took cycles 17 to 22, lane 1's start-state reads slipped
       to cycles 23 to 25 and its interval became 74 cycles. Random dispatch
       hit 31% of jobs at LANES 3 and 41% at LANES 4.
     - blocks
     - Lane reads take the port before writes, each lane prefetches its whole
       next job, and beats that lose the port wait in a one-job write buffer.
       The dispatch rate is set by the buffer credit (S1).
     - RTL assertion R4 (lane interval in the cluster), turnaround and
       lane-interval measurement on the final netlist
   * - R5
     - The plan's registers come to at least 4,310 flip-flops per cluster
       against the 3,300 assumed. That needs 10 chains rather than 8 and gives
       58% utilization in the planned 1,305 x 870 um core.
     - costs margin
     - Outlines and chain counts follow the synthesized register count. The
       next-job buffers and the write buffer raise the estimate to 7,550
       flip-flops, a 1,640 x 1,090 um core and 20 chains.
     - sign-off size, floorplan and scan check
   * - R6
     - Each store channel carries about 280 signals of its two SRAMs north.
       An 80 um mouth has 356 vertical tracks on Metal2, Metal4 and TopMetal1,
       and about 220 after routing adjustments and the channel's registers.
     - costs margin
     - The store channels are about 120 um wide.
     - global route of the top (no overflow at the mouths), sign-off routing
   * - R7
     - Top scan ports went straight to cluster scan pins. At the top a
       cluster's clock pin sees only the trunk (about 2.0 ns) while the top's
       registers are near 4.0 ns, beyond the 1.2 ns allowed from the mean on
       port paths in shift.
     - blocks
     - Each cluster chain starts and ends on a top scan flip-flop beside the
       cluster's pin strip.
     - sign-off clocks at the top in shift mode
   * - R8
     - A 0.5 ns SRAM clock offset left out of the skew figure fails once SRAM
       clock pins count.
     - minor
     - The offset is at most 0.3 ns, and skew is measured over SRAM clock
       pins too.
     - skew and insertion script
   * - R9
     - A cluster fed along its whole TopMetal1 pins drops under 0.1%, so the
       1.0% and 0.6% split starved the top.
     - costs margin
     - The split is 1.2% for the top and 0.4% for a cluster, and the cluster
       is fed where the top's TopMetal2 straps cross it.
     - sign-off ir at both levels, IR sum script
   * - R10
     - The clock H was centred on the cluster row, while every cluster's clock
       pin sits in the pin strip at its east end.
     - costs margin
     - The H is centred on the four cluster clock pins.
     - skew and insertion script
   * - R11
     - A core reset in mid-output left the end stream's framing to chance,
       the output carried no job identifier, and the job order with two
       contexts was open.
     - minor
     - Each output starts with a header beat holding the job identifier, jobs
       leave in descriptor order, and both neighbours share ``rst_n`` and
       drop a partial job.
     - core_reset, workload, overlap +start=early
   * - R12
     - The core-in-reset bit crosses into ``host_clk`` without being a listed
       crossing, and a chain could end on a synchronizer's first stage.
     - minor
     - The bit passes through ``hbs_sync`` and is listed, and no chain ends on
       a first stage.
     - sign-off crossings, floorplan and scan check
   * - R13
     - Per-context registers (seed midstates, address template, digits) add
       1,000 to 2,000 flip-flops to the top.
     - minor
     - Seeds and seed midstates are kept in store rows, and the rest is
       counted at the first synthesis.
     - sign-off size
   * - S1
     - At LANES 3 with lanes starting at cycles 0, 4 and 8, their prefetches
       take the queue port for 18 of the cycles 0 to 26. Three jobs sent at the
       permitted one per 9 cycles bring 18 beats in that time. Only 9 can be
       written, and 9 wait for a buffer of 6.
     - blocks
     - The fixed dispatch rate is replaced by a buffer credit. The top starts
       a job to a cluster only while it holds that cluster's credit, which
       ``disp_buffer_credit`` returns once all six beats of the last job are
       in the queue SRAMs.
     - RTL assertions R4 (lane interval in the cluster) and write buffer
       overflow in the queue, workload
   * - S2
     - Current from the north taps to the south half passes through the
       clusters' TopMetal1 straps. Each level's analysis, fed at ideal
       crossings, shows about a twentieth of a strap's load, while the north
       segment can carry ten times that.
     - blocks
     - Current density is analysed on one merged grid of the top and the
       four clusters, fed at the ten real taps. With the TopMetal2 spines
       the worst use is 16.8% of the LEF limit on a strap and 7.7% on a via
       (run r12).
     - merged part of ``tests/grid`` (run r12)
   * - S3
     - A host reset during a register write cleared the crossing's address and
       data while the core sampled them, so a running core could take a wrong
       register or value. A core reset cleared read data in the same way
       while the host took them.
     - blocks
     - The command registers and the read data registers have no reset and
       are loaded only for a new access. The host side's copy of the core's
       acknowledge resets to 1, so no new access starts until the core has
       finished the old one.
     - host_reset, both_resets, registers
   * - S4
     - Core register writes were acknowledged and lost while the core was in
       reset, and for about 40 ns after it, the delay of the synchronized
       core-in-reset bit.
     - blocks
     - A core register access is acknowledged only after the core has left
       reset and performed it, so a write made during a core reset lands
       afterwards.
     - core_reset, both_resets, registers
   * - C1
     - The result stays in H0 until it is taken, and H0 is reloaded from the
       prefetched start state when the result is taken. After an idle gap, or
       for the first job after reset, no result is waiting, so H0 would never
       be reloaded and the feed-forward would use the previous job's state.
     - blocks
     - A flag marks an untaken result. Without it, H0 is loaded at the job's
       start; with it, when the result is taken. The next start-state
       prefetch waits until H0 is loaded.
     - cluster bench with idle gaps and a withheld return credit, workload
   * - C2
     - Lane reads go before dispatch writes. When three lanes start together
       their eighteen prefetch reads hold the queue port, and a dependent F2
       job waits up to 27 cycles for its writes.
     - costs margin
     - None. The turnaround bound holds without contention, and the reads of
       a whole-job prefetch finish early in the job, so the wait is short and
       rare.
     - turnaround measurement, workload (``FIGURE keygen_cycles``)
   * - C3
     - Lanes claim jobs in a fixed rotation, so a job can wait for a busy lane
       while another lane is idle, up to one job time.
     - costs margin
     - None. The rotation keeps results in dispatch order, and the key
       generation count stays within its bound.
     - workload and overlap runs (``FIGURE keygen_cycles``)
   * - C4
     - The buffer credit's round trip is about 10 cycles, no faster than the
       fixed rate it replaces.
     - minor
     - None. A cluster needs one job every 22.7 cycles at LANES 3.
     - workload
   * - C5
     - If H0 still held an untaken result at the feed-forward, the sum would
       use the old result.
     - minor
     - The feed-forward waits while H0 holds an untaken result.
     - cluster bench with a withheld return credit
   * - C6
     - The next-job buffer adds 384 flip-flops a lane, 7,879 a cluster at
       LANES 3, and LANES 4 would outgrow twenty chains of 450.
     - costs margin
     - LANES stays 3, and the outlines follow the synthesized area.
     - floorplan check (chain lengths), first synthesis figures in the
       specification
   * - C7
     - If host registers waited for the core's acknowledge to fall, they would
       be answered late after a host reset and after a core access.
     - minor
     - Only the loading of a core register's command waits for the
       acknowledge; host registers are answered from the register port's own
       state.
     - registers run
   * - L1
     - The top's clock trunk to ``u_cluster3`` is about 8.6 mm with a buf_16
       every 500 um, about 17 stages of 0.145 ns, which is mostly the
       buffers' own delay. It gives 2.52 ns against the trunk's 2.0 ns share,
       although the 5.1 ns cap is met (3.99 ns with the cluster's 1.47 ns).
     - costs margin
     - The trunk runs on 0.80 um Metal5 and 3.28 um TopMetal1 with a buf_16
       every 1.5 mm (specification, section 8.2). The cluster clock pins are
       reached in 1.92 ns at sign-off's slow extraction.
     - top clock report, sign-off clocks, ``tests/clock_tree`` (runs r15 and r16)
   * - L2
     - A clock latency before the tree on every sink, cluster clock pins
       included, would cancel on the paths between clusters and store and
       leave them timed 1.3 ns optimistic.
     - costs margin
     - Already handled: the latency before the tree is on ``clk`` with 0 on
       the cluster clock pins, whose insertion the cluster's Liberty carries.
     - top synthesis and placement timing against the routed top's
   * - L3
     - The widened 160 um memory channel has about 612 tracks at its mouth
       for about 570 wires, many of them ties of the macros' constant pins
       (bit mask, BIST, delay select) placed outside the channel.
     - costs margin
     - Every held memory pin gets its own tie cell, fixed beside it before
       global placement (412 in a cluster), so no tie wire crosses the
       mouth. The ties had already been moved beside the pins by the repair
       at detailed placement, and the mouth is filled by about 500 register,
       reset and buffer wires. The fixed ties halve the global route's
       excess over the adjusted capacity at 120 um, where every gcell edge
       keeps free tracks, so the channel is now 120 um. At 100 um edges run
       short of tracks, and the plan's 80 um is not reached.
     - cluster global route at 80 to 160 um and whole sign-off (run r13)
   * - L4
     - The row of four 1,698 um clusters with 30 um channels and 50 um edges
       needs 6,982 um, one more than the outline; routed utilization of 51.5%
       leaves about 0.5% for later hold and ECO cells.
     - minor
     - None: the channels stay legal and the edge is 1 um narrower.
     - floorplan check (channels and edges)
   * - L5
     - The SRAMs' VDD pins on Metal4 cover only the band beside their pin
       edge, and Metal5 straps east of the SRAM stack would bring back the
       unconnected rail bands that stopped the grid tool over the logic.
     - minor
     - Each SRAM keeps a Metal5 strap over its VDD band and its VDDARRAY
       region, and the straps end at the stack's east edge.
     - sign-off grid and macros (every supply pin reaches the grid)
   * - L6
     - The cluster's 20 chains average 394 flip-flops; with their two top
       flip-flops they reach 396, and the top's longest chain is 438.
     - minor
     - None: every chain stays within 450.
     - floorplan check (chain lengths), scan shift simulation
   * - L7
     - Each RTL clock gate of the top drove 32 to 265 registers over up to
       1.5 mm, so its subtree carried the clock across that span below the
       gate. Routed, those nets came out up to 4.7 times their estimated
       capacitance, the late end of the tree (``u_builder.g_out[0]``, then
       ``u_intake.g_context[0]``) carried a 0.73 ns edge, and the top's own
       sinks spread over 0.85 ns (run r12) and 1.0 ns (trial of run r15).
     - blocks
     - Each gate is copied beside its registers (groups of at most 48 within
       400 um), the tree is built to 0.22 ns edges with leaf clusters within
       300 um, and every top clock net has a routed length bound.
     - ``tests/clock_tree``, sign-off clocks and electrical (runs r15 and r16)
   * - L8
     - The platform's estimate values give each via 2 ohm, and the flow's
       extraction used the rules file's, while sign-off reads the kit LEF's
       20 ohm a cut. One cluster-to-top path read +0.52 ns in the flow and
       -0.19 ns at sign-off, and clock arrivals were 0.3 ns later at
       sign-off than in the flow.
     - blocks
     - Estimates and extraction of both levels take the LEF's via values.
       The same layout then read +0.33 ns in the flow, and the routed repair
       closes such paths.
     - top sign-off slack against the flow's final report (runs r15 and r16)
   * - G1
     - The committed supply sources of both configurations came from the old
       grid: half of the cluster's feed points lay on no TopVia2 array of the
       new grid, and two of the top's sources lay on the other net's column
       or on no metal. A clean rebuild never wrote them again.
     - blocks
     - ``make signoff`` writes the sources from the top's final grid and
       stops if they differ from the committed ones, which are written from
       the rebuilt layout.
     - ``make signoff``; feed-point part of ``tests/grid``
   * - G2
     - Every TopMetal2 column and spine reached the north and south edges,
       the nets alternating every 37.8 um, so a core-ring stub placed at a
       tap site other than the grid's own would short VDD to VSS; the tap
       sites had also moved by up to 193 um from the first grid's.
     - blocks
     - Every top-metal supply shape but the taps keeps 5 um from the die's
       edges. The grid stage prints the ten tap positions, which the
       interface specification gives for integration.
     - edge part of ``tests/grid``; hand-off LEF pins
   * - G3
     - Under ``u_cluster3`` a logic spine stood 13.7 um from a cluster spine
       of its own net and merged with it into fifteen TopMetal2 plates
       38.7 um wide, which need slits by the kit's rules; the kit's deck
       does not measure plates without slits.
     - blocks
     - A logic spine within 30 um of a cluster spine of either net ends
       below the junction strip, whose straps join the two.
     - plate part of ``tests/grid``
   * - G4
     - The south area carries 159 of the top's south-edge pins and, in the
       routing before the change, 28 nets on TopMetal1 across the new 25 um
       straps; the new grid's routability, timing, antennas and LVS were
       not shown.
     - costs margin
     - The top was routed again on the new grid and signed off.
     - top route, ECO and sign-off on the new grid (run r11)
   * - G5
     - The clean-up of the north band left 71 VSS TopVia2 arrays along the
       top of the cluster row without TopMetal1 under them.
     - minor
     - TopVia2 arrays without TopMetal1 of their net are removed.
     - grid stage log (arrays removed); sign-off drc
   * - G6
     - The technology LEF gives cut layers a DC limit without a unit. Read
       per cut, the worst Metal1 to Metal2 array at the top carries 3.4% of
       the limit, and read per square micron of cut, 96%. The solver also
       splits a large array into several resistors, each of which was
       judged against the whole array's limit.
     - minor
     - The SG13G2 Process Specification, section 2.15, gives the LEF's cut
       values in mA per via, so ``tests/grid`` reads them per cut and stops
       if the LEF's values differ. It sums each array's resistors before
       judging it. In run r12 the worst array at 1.25 times the workload
       power is a TopVia1 array of two cuts at 9.6% of its limit, and no
       via needs to be added.
     - current-density part of ``tests/grid`` (run r12)
   * - K1
     - A trunk stage that drives a fork carries the wire of every branch
       after it, about 2.9 mm against 2 mm for a straight stage, and its
       edge reaches 0.35 to 0.44 ns at the slow corner, over the 0.30 ns
       clock-path limit.
     - blocks
     - Every branch starts with its own buf_16 at the fork, and stages are
       1.5 mm on 0.80 um Metal5. The trunk's worst edge at sign-off's slow
       extraction is 0.24 ns, at the first repeater of the top's branch.
     - clock slew part of ``tests/clock_tree`` at every corner and mode
       (runs r15 and r16)
   * - K2
     - A straight 2 mm stage on double-width Metal5 gives its 0.30 ns edge
       with no margin, and the via stacks at the pins (80 ohm from Metal1 to
       Metal5) push it over. Measured, stages of 2 mm gave 0.47 ns at
       sign-off.
     - blocks
     - As K1: wider wire and 1.5 mm stages.
     - ``tests/clock_tree`` (runs r15 and r16)
   * - K3
     - Centring the top's window on the clusters' window delays every
       cluster launch. With the routed H delays of a trial (0.27 ns) a path
       from ``u_cluster3/ret_tag[5]`` to ``u_scheduler.fast_valid`` missed
       setup by 0.186 ns at sign-off.
     - blocks
     - The cause was the flow's optimistic via resistance (L8), which put
       the clusters 0.3 ns early after routing. With the LEF's values the
       routed windows need no H delay, and the routed repair sees such
       paths. Slack stays sign-off's to judge in both directions.
     - top sign-off slack (runs r15 and r16)
   * - K4
     - A 0.30 ns clock-path limit at the slow corner does not by itself keep
       register clock pins under sign-off's 150 ps at typical. A trial with
       leaf nets detoured to three times their half perimeter read 204 ps
       at typical at eight registers.
     - blocks
     - The tree is built to 0.22 ns, leaf clusters stay within 300 um, and
       clock nets have a routed length bound of twice their half perimeter.
       Clock-pin slew at typical is sign-off's clocks check.
     - sign-off clocks (runs r15 and r16)
   * - K5
     - The trunk stage delay used the buffer's delay at a 0.1 ns input
       edge. At the planned 0.30 ns edge each stage is about 0.08 ns longer,
       and the trunk comes to 1.55 to 1.85 ns, with the window delays
       possibly over the 2.0 ns share.
     - costs margin
     - The stage table now uses the delay at the edge the trunk keeps
       (0.2 ns) and includes the via stacks. Measured at sign-off, the
       cluster clock pins are reached in 1.92 ns without window delays.
     - ``tests/clock_tree`` (runs r15 and r16)
   * - K6
     - The SRAM lead is set against the mean of all the top's registers,
       not against the registers that launch into and capture from each
       SRAM, so the lead actually seen by an SRAM's own paths can be 0 to
       0.5 ns.
     - costs margin
     - None in the tree: the read path and the SRAM inputs' hold are timed
       by sign-off at every corner with the real arrivals, and repaired by
       the flow.
     - sign-off slack, setup at slow and hold at fast (runs r15 and r16)
   * - K7
     - The routed window loop can take up to 20 steps of a buf_16 (0.13 to
       0.21 ns each) and alternate sides, which could carry insertion past
       5.1 ns.
     - minor
     - One side is delayed in a run, and no delay is added once the latest
       sink is past 4.8 ns.
     - clock and ECO stage logs (runs r15 and r16)
   * - K8
     - The budget gave the top's trees 2.0 ns from the trunk's centre, while
       centring them on the clusters' window needs about 2.2 to 2.4 ns.
     - minor
     - The budget is set by route (specification, section 8.2): 2.9 ns from
       the centre to the top's sinks, with the 5.1 ns cap on the later
       route. The top's sinks were reached in 3.80 ns and the latest sink
       of both levels in 3.89 ns.
     - ``tests/clock_tree`` (run r16)
   * - E1
     - A CONTROL clear performed in a job's last beat cycle, the cycle after
       or the counting cycle could leave JOBS_OUT and LAST_JOB naming
       different jobs, for example if LAST_JOB took a clear strobe of its
       own one cycle off the counters'.
     - blocks
     - The interface specification, section 9, gives every alignment.
       LAST_JOB loads on the counters' count strobe and clears on their
       clear strobe, with the clear first.
     - bench ``counting`` (clears in the last beat cycle, the cycle after
       and the counting cycle; reads in the counting cycle and after);
       sign-off ``equiv`` and ``rtl`` of the ECO'd top
   * - E2
     - LAST_CYCLES was not named in the clear alignments, nor for a clear
       while a job runs.
     - minor
     - Section 9 names LAST_CYCLES in each row and says that a clear while a
       job runs leaves its cycle count whole.
     - bench ``counting`` (clear alignments) and ``registers`` (clears
       inside a paused descriptor and a held output)
   * - E3
     - LAST_JOB reads 0 after a reset or a clear, which is also a key
       generation with job_id 0, and the rule "most recently transferred"
       did not match the counting cycle or the clear.
     - minor
     - Section 5.2 defines LAST_JOB as the last job that JOBS_OUT counted
       since the reset or the clear, which names a job only while JOBS_OUT
       is not 0, and gives a consistent read of LAST_CYCLES with LAST_JOB.
     - bench ``registers`` and ``counting``
   * - E4
     - If the capture took the younger context after a malformed descriptor
       had freed it, LAST_JOB would name the dropped descriptor or the next
       job.
     - blocks
     - The capture selects the output pointer, which moves only when an
       output ends, the same select as the output header.
     - bench ``malformed`` (LAST_JOB after each of seven malformed
       descriptors between good ones)
   * - E5
     - The older context's job_id register can be written by the next
       descriptor from the cycle after its context is freed, before the
       count two cycles after the last beat.
     - blocks
     - An 18-bit capture register takes the op and job_id in the last
       beat's cycle (specification, section 11.1).
     - bench ``workload`` and every run (LAST_JOB after every job)
   * - E6
     - A read that the core performed just before a core reset, a host
       register access behind a waiting core access, and a host reset in
       mid-access had no stated outcome for LAST_JOB.
     - minor
     - Section 9 gives the read's two allowed values and the waiting
       access; section 6.2 covers the host reset.
     - bench ``counting`` (LAST_JOB read with ``rst_n`` falling at, one and
       six cycles after its access), ``registers`` (HSTATUS and ID behind
       a held write), ``host_reset`` (host reset in each cycle of a
       LAST_JOB read, then JOBS_OUT)
   * - E7
     - LAST_JOB could change while its read data crosses to the host.
     - minor
     - The read gate sits behind the access strobe, so the read data
       register loads only in the access cycle and holds through the
       crossing.
     - bench ``counting`` (count after the access cycle); sign-off
       ``crossings`` of the ECO'd top (the qualified read data)
   * - E8
     - The word 0x0C decode makes new paths from the held command
       registers of ``host_clk`` into ``clk`` logic, which a pin-based
       exception could leave unconstrained.
     - minor
     - The crossing's constraints are set between the clocks, so the new
       paths take the same bound.
     - sign-off ``constrained``, ``exceptions`` and ``slack`` of the ECO'd
       top
   * - E9
     - Thirty-six new flip-flops do not fit one chain of 439 under the
       bound of 450; the chain order changes for chip test; new shift
       paths need hold.
     - blocks
     - The flip-flops are split over four of the top's ``clk`` chains next
       to them, and the renewed chain list goes to integration with the
       views.
     - ``tests/scan_shift`` on the ECO'd top; sign-off ``slack`` in shift
       mode at the fast corner
   * - E10
     - New loads on the base's clock leaves change the latency of base
       flip-flops on them, and new flip-flops on a gated leaf would miss
       their load cycle.
     - blocks
     - The new flip-flops hang on ungated leaves of ``clk`` or on new leaf
       buffers from the same branch, and every base path is timed again.
     - sign-off ``equiv`` (clock sources), ``slack`` and ``clocks``;
       ``tests/clock_tree`` and ``tests/flat_timing`` on the ECO'd top
   * - E11
     - The job's name is known next to the intake in the core's middle and
       is needed in the register block at the west edge, about 3.7 mm away,
       so the new nets need repeaters, and nets that gain loads can break
       the fanout and slew limits.
     - costs margin
     - The capture register is placed by the intake, and the router's
       repair buffers the long nets and the loaded ones.
     - sign-off ``electrical``, ``slack`` and ``antenna`` of the ECO'd top
   * - E12
     - The first estimate left out repeaters, fanout buffers and shift
       hold, so its targets did not follow from it.
     - minor
     - The estimate of section 11.3 names each kind of cell and net.
     - sign-off ``frozen`` figures and ``goals`` of the ECO'd top
   * - E13
     - A reference synthesized from the patched RTL could differ from the
       ECO in structure (clock gates for the new enables), and a proof
       between two netlists would not reach the RTL.
     - minor
     - Synthesis infers no clock gates in this project. The ECO'd netlist
       is proved against the patched RTL's synthesis and against the
       patched RTL itself.
     - sign-off ``equiv`` and ``rtl`` of the ECO'd top; ``frozen`` against
       the 1.0.1 layout
   * - E14
     - Drivers had no rule for the ID word, and 0x30 on 1.0.1 reads 0.
     - minor
     - Section 5.2 fixes bits 31:8, puts the revision in bits 7:0, keeps
       every register in a higher revision, and says what 0x30 reads on
       1.0 and 1.0.1.
     - bench (ID on every read)
   * - E15
     - Grid, current density and the hand-off views must be given again
       for the ECO'd top.
     - minor
     - The project's checks run on the ECO'd top as on the base, and its
       views are committed beside 1.0.1's.
     - ``make measure-eco`` and ``make measure-eco-layout``; sign-off
       ``rebuilt`` of the ECO'd top
   * - E16
     - The interface specification said that job_ready falls for single
       cycles within a descriptor. The release 1.1 testbench saw it low for
       two cycles in verification traffic, on the 1.0.1 RTL too, while the
       context store served the builder and the lanes before the intake.
     - minor
     - The design waits for the store by intent, so section 3.2 is
       corrected to name the beats ahead of which job_ready can fall and
       to say that the wait can last more than one cycle.
     - release 1.1 bench (the corrected rule in every run; ``intake_wait``
       holds job_ready two cycles ahead of beats 186 and 250)
   * - P1
     - A metal-only fix on the ``job_ready`` output register's input: the
       only island within 200 um is island 55 at 98.6 um, and its MUX2 on
       the D net (wires of 126 um out and 116 um back) costs 0.589 ns
       against +0.519 ns of slack, leaving -0.070 ns. Section 11.3 said
       that the control paths that fixes touch can spare about 1.1 ns.
     - costs margin
     - Section 11.3 gives each kind's delay and says that a fix enters where
       its endpoint has the slack. The same fix made with the island's NOR2
       and INV on an earlier input of the path keeps +0.519 ns.
     - the case timed on the clock-stage database of run r21's top; a
       fix's own sign-off timing
   * - P2
     - On the top's clock-stage layout 53 cells stood farther than 200 um
       from an island (farthest 320 um): repair and reset buffers on the
       band's bottom rows and a cell that clock-stage repair moved, none of
       them there at global placement. The spare check failed.
     - blocks
     - The spare stage also counts the free rows, sampled every 40 um, so
       that islands cover the whole standard-cell area.
     - ``tests/spares`` and the floorplan check on run r21's layouts
   * - P3
     - Section 11.3 gave delays of the NAND2, INV and BUF4 alone. At the
       top's 62 fF the OAI21 takes 0.83 ns, the AOI21 0.72 ns and the NOR2
       0.70 ns, so an OAI21 and NOR2 fix takes 1.52 ns.
     - minor
     - The table gives every kind, and two stages are given as 0.8 to
       1.5 ns at the top.
     - none (document)
   * - P4
     - The feeders' estimate took the largest distance between stacks as
       33.6 um. On the grid 1,783 of 3,459 rail segments end up to 34.3 um
       past their last stack, a rail over the store runs 174 um between
       stacks, and r17's worst rail was a 70.4 um rail end.
     - costs margin
     - Section 9.1 names the rail ends and the rails over the store, and
       the grid run on the final layout decides.
     - ``tests/grid`` in run r21
   * - P5
     - 35% of the limit derived with exponent 2 is 70.04% of the limit with
       exponent 1, not under 70%.
     - minor
     - The grid check holds the top and the merged grid to both, 35% with
       exponent 2 and 70% with exponent 1.
     - ``tests/grid``
   * - P6
     - Section 7.2 said that the cluster's SRAM channel holds no other
       logic, but islands stand in it. Section 11.4 said that every island
       stands within its margin of a grid point, but 11 stood 73 to 153 um
       off theirs. Section 11.5 said that hold into a used spare stands as
       signed off, but its ``D`` was never timed while tied.
     - minor
     - The three statements are corrected.
     - none (document)
   * - P7
     - Every spare flip-flop was on ``clk``, so a register fix on the host
       side of the register port could not be made in metal.
     - costs margin
     - The island nearest the register port's ``host_clk`` flip-flops has
       its flip-flops on ``host_clk``, in the ``host_clk`` chain.
     - ``tests/spares`` (clock pins), ``tests/scan_shift`` in run r21
   * - P8
     - A new 2-bit CONTROL field at islands 25 and 26 taps the CONTROL
       decode, an X1 gate, to both islands, which breaks the 1.0 ns slew
       limit (1.42 ns) unless island 25's BUF4 repeats it. Read slack falls
       from 3.6 to 4.6 ns to 3.05 to 3.75 ns and hold stays at +0.275 ns or
       more.
     - minor
     - None needed. A fix that adds loads to a weak gate repeats it with a
       spare BUF4, as section 11.2 gives the BUF4 for.
     - the case timed on the clock-stage database of run r21's top
   * - P9
     - Revision 3 to 4 moves bits 0 and 1 to their tie-low cells and bit 2
       to its tie-high cell. The pairs abut their readers, so the move is a
       short Metal1 and Metal2 edit, but the RTL parameter, the interface
       specification's ID table and the bench's expected ID must change
       with it.
     - minor
     - Section 11.6 gives the move. A metal-only release changes the RTL's
       ``ID_REVISION`` and the bench together, and its equivalence proof
       compares the layout with the changed RTL.
     - the revision pairs in the floorplan check; the bench's ID check
   * - P10
     - Equivalence and LVS with spares: 96 spare flip-flops with no
       counterpart in the RTL and spare gates with open outputs.
     - minor
     - The checks pair registers freely and compare outputs, so unpaired
       spares that reach only scan inputs held by ``scan_en`` do not
       differ. Nothing was found failing.
     - sign-off ``equiv``, ``rtl``, ``lvs`` and ``structure`` of both levels
       in run r21; eqcheck in CI on the cluster's stitched placement
   * - H1
     - The first version took the gaps' rails within the memories' height
       (1,167.18 to 1,951.66 um), so the VDD rail at 1,164.24 um and the VSS
       rail at 1,954.26 um, whose rows lie beside the memories too, kept
       runs of up to 15.68 um, and the printed runs left them out.
     - blocks
     - Rails are taken by their ends, at a memory's halo within 9 um of its
       height, and each feeder spans its own net's rails.
     - the grid stage's printed runs in the working build before run r24
   * - H2
     - The stage failed only over 16.8 um, which every gap of r23 passed
       (13.42, 15.68 and 14.92 um), and no failure of it had been seen.
     - blocks
     - The reach is 12 um, derived from r23's 2.7 points per micron in
       section 9.1, and the failing measure is the current density itself
       (``tests/grid``). The stage fails if a feeder is left without a
       TopVia2 array, which it did on a feeder under a VSS spine at
       4,261.78 um in the working build before the spines were avoided.
     - ``tests/grid`` in run r24; the grid stage
   * - H3
     - Rails ending at the halos in the 120 um channels and at the store's
       ends ran 20 to 34 um to a stack (30.16 um beside the fourth pair),
       with cell densities near the gaps', and r23's worst VSS rail stood
       in such a channel.
     - blocks
     - Every rail that ends at a memory's halo is treated, in the channels
       and at the store's ends as in the gaps. A stretch that stays over
       12 um lies under a spine of the other net, and its part beyond 12 um
       of a stack is a placement blockage (eight strips, section 9.1). In
       a working build without the strips the VDD rail at the west end of
       the fourth pair's channel read 45.53%.
     - ``tests/grid`` in run r24
   * - H4
     - A gap rail with one stack hands its whole current through that
       stack, and a 2.0 um feeder's TopVia1 has one cut.
     - costs margin
     - None needed. The grid check judges every via array, and the worst
       (13.22% in r23) is far from the 35%.
     - ``tests/grid`` in run r24
   * - H5
     - The 2.2 um clearance kept by the pattern's pairs left no room for a
       VSS feeder in the second and third gaps, though the kit's TopMetal1
       spacing is 1.64 um.
     - costs margin
     - Feeders at the halos keep the kit's 1.64 um.
     - the grid stage; sign-off ``drc`` in run r24
   * - H6
     - TopVia2 arrays were counted before the spines went in, so a feeder
       under a spine of the other net could lose all of them unnoticed.
     - costs margin
     - Feeders go in after the spines, away from the other net's, and
       each is checked for a TopVia2 array after the clean-up.
     - the grid stage
   * - F1
     - ``job_ready`` is low for at least three cycles after every
       descriptor's last beat. Two descriptors sent back to back with
       ``job_valid`` held high set STATUS bit 9 with a context free and
       the intake not held, and the interface specification named only
       busy contexts, CONTROL bit 0 and a waiting store row as causes.
     - costs margin
     - No change of the fix. The interface specification (sections 3.2
       and 5.2) states the wait after each descriptor and that the flag is
       set in normal streaming when the next descriptor follows at once.
       The intake's comment on the wait, in the locked 2.0 RTL, still
       speaks of one cycle.
     - the 2.1 bench's flag model on every run (``workload`` sets it
       after two key generations)
   * - F2
     - The bench patch changed only the ID, so 8 of the 12 bench runs read
       STATUS bit 9 set where 2.0 expects 0, and no mutant of the flag
       could be caught.
     - blocks
     - The 2.1 bench keeps its own model of the flag from the ports, and
       every STATUS check expects it. New runs check the set, the clear,
       the clear in a waiting cycle, CONTROL bit 1, both resets and ID
       revision 4.
     - sign-off ``bench``, ``coverage`` and ``mutants`` of
       ``hbs_top_eco``
   * - F3
     - Section 11.9 wrote the set term as ``job_valid`` AND NOT (NOT
       accept), called the flip-flop's leaf a late one and had the buffer
       move the shortest hold path to the other branch. The gates were
       right, the leaf is early (1.497 ns against a mean of 1.522 ns at
       the fast corner), and the buffered branch stays the shortest.
     - costs margin
     - Text corrected.
     - specification 11.9
   * - F4
     - Hold from ``job_valid`` at its 0 ns minimum input delay into the
       flag's D keeps 0.134 ns in the flow and 0.132 ns at sign-off, of
       which the BUF4 gives about 0.04 ns. Crosstalk on the 200 um and
       246 um branches is not modelled.
     - costs margin
     - None beyond the buffer, since no cell may be added. The margin is
       above the layout's worst hold (0.083 ns) and is listed.
     - sign-off ``slack`` at the fast corner in both modes, the fix's path
       report (``10_eco_paths.rpt``)
   * - F5
     - The setup slack from ``job_valid`` fell from 1.521 ns to 1.012 ns at
       sign-off, about twice the 0.28 ns that section 11.9 estimated from
       the added loads.
     - costs margin
     - None needed. Section 11.9 calls its figures estimates and the run
       record gives the timed ones.
     - sign-off ``slack``, the run record's before and after table
   * - F6
     - The flag's reset pin makes ``reset_tree0_4_4_6_1_0_out`` the slowest
       leaf of the core reset tree (7 of 8 loads, 0.451 ns slew), and
       recovery at its other six pins falls from 2.807 ns to 2.607 ns.
     - costs margin
     - None needed.
     - sign-off ``slack`` (recovery and removal), ``electrical``
   * - F7
     - The flag captures its logic in scan capture and is reset by
       ``rst_n`` in test mode like every core register, so 2.0's test
       patterns mismatch at it. The fixed build copies 2.0's chain list
       rather than writing its own.
     - costs margin
     - Patterns must be made again for 2.1. The chains of the fixed
       netlist are traced and compared with 2.0's member by member.
     - ``tests/scan_shift/chain_order.py`` and the scan shift in ``make
       measure-eco``
   * - F8
     - The fix's path report times ``read_data`` to ``reg_rdata`` for the
       ID bits, which shows nothing of the tie swaps.
     - costs margin
     - The ID value is checked by function instead.
     - the 2.1 bench's ID read on the RTL and in sign-off ``gatesim``,
       sign-off ``equiv``
   * - F9
     - The fix's script takes the read multiplexer's bit 9 and the word
       decode by structure, and checks neither that the bit is 0 whenever
       word 0x14 is addressed nor that the decode is complete.
     - costs margin
     - Both hold in 2.0's netlist (300 random vectors per word, a full
       six-bit decode), and equivalence proves the fixed netlist against
       the patched RTL, so a base where they fail cannot pass.
     - sign-off ``equiv`` and ``rtl`` of ``hbs_top_eco``
   * - F10
     - The target of 23 rerouted nets is met with no margin, and a rebuild
       that frees one more held net would miss it.
     - costs margin
     - None needed. The fix is the same on every rebuild of 2.0, whose
       layout is checked by SHA-256 before it.
     - sign-off ``goals`` and ``frozen``

The review of release 2.0 also worked three cases that hold. Every spare
flip-flop at both levels stands on an ungated ``clk`` leaf whose arrival
lies within the range of the function registers near it, at most
0.078 ns (top) and 0.089 ns (cluster) ahead of a neighbour, and a
neighbouring flip-flop wired straight into a spare's ``D`` keeps +0.16 to
+0.19 ns of hold at the fast corner. The spare flip-flops are counted in
the chains (398 to 399 in the cluster, up to 446 at the top), and a fix
changes neither a chain's length nor its order, though stored capture
patterns must be made again. A fix inside the cluster (``sram_enable``
gated with island 7's MUX2) keeps 3.56 ns of setup and 0.32 ns of hold,
and reaches no wire of the top, whose wires over a cluster reach only its
pins.

The review of release 2.1 also worked cases that hold. A beat that waits
in the cycle of the clearing write leaves the flag set, as the set term
wins in the OAI21, and 20,000 random vectors gave the RTL's next state.
The flag shares the core reset tree with ``dropped``, so it reads 0 after
a core reset, and the earliest access after the release is performed in
the third cycle. ``job_ready`` falling inside a descriptor reaches the
flag through the same register as the port, whose output path gains no
load. The command registers that the clear and the read select read
change only while no access is performed, so their changes cannot reach
the flag, and CONTROL bit 1 and the host reset have no path to it.
