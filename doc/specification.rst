.. ------------------------------------------------------------------
.. specification.rst   design, budgets and floorplan of Pastorale-HBS
.. ------------------------------------------------------------------

===========================
Pastorale-HBS specification
===========================

1 Design
========

Pastorale-HBS computes XMSS WOTS+ chains over SHA-256 (n = 32 bytes, w = 16,
67 chains) for key generation, signing and verification, in IHP SG13G2 at
136 MHz. Descriptors arrive from the key store on a 64-bit stream, chain ends
leave for the tree-hash unit on another, and a host controls the engine
through a 32-bit register port on its own clock. What is seen at the ports
and registers is given in the Pastorale-HBS interface specification. This
document gives how the engine meets it.

The design has two levels. The hash cluster (``hbs_cluster``) is a hardened
partition, placed four times in the top (``hbs_top``) as ``u_cluster0`` to
``u_cluster3`` from west to east. Each cluster holds LANES SHA-256
compression lanes fed from one job queue. The units are listed below.

.. table:: Units

   =========  ======================  ==================================================
   Level      Module                  Function
   =========  ======================  ==================================================
   top        ``hbs_intake``          parses descriptors, fills the context registers,
                                      writes seeds and signature values to the store
   top        ``hbs_digits``          64 base-16 digits and 3 checksum digits per context
   top        ``hbs_scheduler``       chain state of two contexts, job choice, credits,
                                      cluster choice
   top        ``hbs_builder``         address, mask XOR and padding on two beat streams
   top        ``hbs_store``           context store, 8 SRAMs in two banks
   top        ``hbs_return``          a return register per cluster, result routing
   top        ``hbs_end_output``      header beat and chain ends in chain order
   top        ``hbs_regport``         register port and its crossing into ``clk``
   top        ``hbs_revision``        ID revision bits on tie cells (section 11.3)
   top        ``hbs_registers``       core register file
   cluster    ``hbs_queue``           dispatch input register, write buffer, port
                                      arbiter, 42 slots, tag store, credits
   cluster    ``hbs_lane``            one compression per 68 cycles, next-job prefetch
   cluster    ``hbs_return_arbiter``  one result a cycle into the return port register
   =========  ======================  ==================================================

LANES is 3. The plan sets it between 2 and 4 at the first synthesis, to
bring the whole design nearest 76,000 cells, and the throughput of section
4 scales with it. The first synthesis gave about 29,800 cells a cluster and
32,800 in the top, about 152,000 in all at LANES 3 (section 7.1). LANES 2
would come nearer the cell figure, but its key generation takes about
34,800 cycles against the bound of 25,000, so LANES stays 3. The cell
figures are estimates, and the throughput bound is a target that is not
relaxed. Sizes, job types, the tag and the store's row bases are defined in
``hbs_pkg``. SRAMs, clock gates, synchronizers and reset synchronizers are
instantiated only through ``hbs_sram_256x64``, ``hbs_clock_gate``,
``hbs_sync`` and ``hbs_reset_sync``, and the ID revision's tie cells only
through ``hbs_revision``.

The RTL was frozen at commit 4b75107, after the first full layout pass of
both levels. A later change to it needs a reason from a report, a review
finding or a failing test, given in its commit. Release 2.0 adds the
register LAST_JOB of release 1.1 (Pastorale-HBS interface specification,
section 5.2) and ``hbs_revision`` to the top's RTL, and leaves the
cluster's RTL as it was.

2 Function
==========

2.1 Chains, PRF and F
---------------------

A chain step at hash address s turns x into F(KEY, x XOR BM), where KEY and
BM are PRF(PUB_SEED, ADRS) with key-and-mask 0 and 1. The chain end of each
operation is defined in the Pastorale-HBS interface specification, section
4. PRF and F follow RFC 8391 (XMSS: eXtended Merkle Signature Scheme),
section 5.1. PRF(K, M) hashes toByte(3, 32) || K || M and F(K, M) hashes
toByte(0, 32) || K || M. Both messages are 96 bytes, so each costs two
compressions, and the second block is always 32 bytes of data followed by
the padding of a 768-bit message (``PAD_768``).

The first PRF block is toByte(3, 32) followed by the seed, so it depends only
on the seed. The engine compresses it once per job for each seed that the
job carries and keeps the seed midstates. Secret element i is
PRF(SK_SEED, ADRS) with chain address i, hash address 0 and key-and-mask 0.
ADRS is eight big-endian words in this order: layer, tree (two words), type
(0), OTS, chain, hash and key-and-mask. Layer, tree and OTS come from the
descriptor.

2.2 Jobs
--------

Every compression is a job of a 256-bit start state and one 512-bit block,
and every result has a row of the context store to go to (section 5.3). The
job types are listed below, the chain-step jobs in the order they are issued.
The code is the tag's type field.

.. table:: Job types

   ==========  ====  =================  ==================================  ==================
   Job         Code  Start state        Block                               Result row
   ==========  ====  =================  ==================================  ==================
   SEED_PUB    5     IV                 toByte(3, 32) || PUB_SEED           PUB_SEED midstate
   SEED_SK     6     IV                 toByte(3, 32) || SK_SEED            SK_SEED midstate
   SECRET      4     SK_SEED midstate   ADRS(i, 0, 0) || PAD_768            chain value
   KEY         0     PUB_SEED midstate  ADRS(i, s, 0) || PAD_768            F midstate
   MASK        1     PUB_SEED midstate  ADRS(i, s, 1) || PAD_768            bitmask
   F1          2     IV                 toByte(0, 32) || KEY                F midstate
   F2          3     F midstate         (x XOR BM) || PAD_768               chain value
   ==========  ====  =================  ==================================  ==================

Here ADRS(i, s, k) has chain address i, hash address s and key-and-mask k.
KEY, MASK and F1 depend only on the address and run ahead. F2 carries the
chain value and is the only job that waits for a result of its own chain.

A chain has one bitmask row and one F midstate row. KEY and MASK of step s
are therefore dispatched only after F2 of step s - 1 has been built. A KEY
result is written into the F midstate row, and F1 later overwrites it with
the midstate. F1 of step s waits for KEY of step s. F2 of step s waits for
three results: x (the previous F2, the secret element or the signature
value), MASK of step s and F1 of step s.

2.3 Digits and checksum
-----------------------

Digit b_i (i = 0 to 63) is nibble i of the digest, the high nibble of each
byte first, after RFC 8391, section 2.6. The checksum is the sum of 15 - b_i
over these 64 digits (at most 960), and digits 64, 65 and 66 are its bits
11:8, 7:4 and 3:0, after RFC 8391, section 3.1.5.

2.4 Compressions per job
------------------------

Both seed midstates are computed for every key generation and signing, and
the PUB_SEED midstate alone for a verification. The compressions per job are
then as below, with the sums over the 67 digits. COMPRESSIONS counts the same
results, and a malformed descriptor adds none.

.. table:: Compressions per job

   ===============  =====================================
   Operation        Compressions
   ===============  =====================================
   key generation   2 + 67 + 67 x 15 x 4 = 4,089
   signing          2 + 67 + 4 x sum(b_i)
   verification     1 + 4 x sum(15 - b_i)
   ===============  =====================================

2.5 Last job
------------

LAST_JOB (Pastorale-HBS interface specification, section 5.2) is built
from two registers. The table below gives them.

.. table:: LAST_JOB logic

   ===================  =============================================================
   Part                 Logic
   ===================  =============================================================
   job name capture     18 flip-flops in ``hbs_top`` (``finish_job``) take the older
                        context's op and job_id in the cycle of its last output beat
   LAST_JOB             18 flip-flops in ``hbs_registers`` (``last_job``) load the
                        capture register in JOBS_OUT's counting cycle, and clear
                        with the counters
   read                 word 0x0C of the core read multiplexer
   ===================  =============================================================

The capture register is needed because the older context's job_id register
can be written by the next descriptor from the cycle after its context is
freed, which is before JOBS_OUT counts the job two cycles after the last
beat. Taking the name in the beat's cycle and holding it until the count
keeps LAST_JOB and JOBS_OUT in step. Jobs leave at least 269 beats apart, so
the capture register is never overwritten before it is read. Release 1.1
added this logic to the 1.0.1 layout as an ECO, and release 2.0 has it in
its RTL.

3 Pipeline
==========

3.1 Lanes
---------

A lane finishes one compression in 68 cycles for every job type. Its cycles,
counted from the start of a job, are given below.

.. table:: Lane cycle

   =========  ============================================================
   Cycle      Action
   =========  ============================================================
   0          a to h from ``next_state``, message window W from
              ``next_block``
   1 to 64    rounds 0 to 63, one a cycle
   65         feed-forward, H0 becomes H0 + (a to h)
   66, 67     result offered from H0 to the return arbiter, and held
              there until it is taken
   68         cycle 0 of the next job
   =========  ============================================================

H0 holds the job's start state for the feed-forward and then the result,
until the return arbiter takes it. It is then reloaded from ``next_state``.
During a job the lane prefetches the whole next job, two state rows into
``next_state`` and four block rows into ``next_block``. ``next_block`` is
free from cycle 0. ``next_state`` is free once H0 has been reloaded from it,
so the state rows of a prefetch wait until the previous result has been
taken. Lanes claim jobs from the queue in slot order and in a fixed rotation
among the lanes, and the return arbiter takes results in the same rotation,
so a cluster returns its results in dispatch order.

The lane interval rule is the following. A lane starts its next job exactly
68 cycles after the start of its current job whenever, at cycle 16 of the
current job, it has already claimed its next job or the queue holds a
complete unclaimed job for every lane that has not claimed one. The RTL
assertion R4 in the cluster checks this rule, and the queue's own assertions
check that no dispatch beat is lost. The rule holds because lane reads take
the queue port before writes. All lanes of a cluster need 6 x LANES port
cycles for their prefetches (18 at LANES 3, 24 at LANES 4), so a prefetch
that may start at cycle 16 ends by cycle 40 even when every lane reads at
once. A result taken late delays only the state rows, by
the bound of section 3.3.

3.2 Dispatch and queue
----------------------

A job reaches a cluster as six beats in six consecutive cycles, in the
format of the Pastorale-HBS interface specification, section 8. Every
cluster input is registered. A beat in the dispatch input register is
written to the queue in the next cycle if the port is free, or else waits in
a write buffer of one job (six beats). The queue's SRAM port makes one
access a cycle, lane reads first (round-robin among the lanes) and then
writes.

Two credits pace the dispatch. A slot credit returns on ``disp_credit`` once
a lane has read all six rows of a job, and the top holds 42 per cluster at
reset. The buffer credit returns on ``disp_buffer_credit`` once all six
beats of the last job are in the queue SRAMs, and the top holds one per
cluster at reset. The top starts a job to a cluster only while it holds both
credits of that cluster. At most one job is then in the input register and
the write buffer, and the buffer cannot overflow however long the lanes hold
the port.

3.3 Return
----------

The return arbiter moves at most one result a cycle from a lane's H0 into
the cluster's return port register (``ret_valid``, ``ret_tag``,
``ret_data``), in dispatch order. It holds one return credit, which
``ret_credit`` restores. The top writes each result into its row and pulses
``ret_credit``. Every result has its own row, so the return unit never waits
for a queue credit and full queues cannot stop the return path. Return
writes take a store bank before any other access.

Seen at the cluster's ports, ``ret_credit`` must follow the ``ret_valid`` of
the same result by at most 8 cycles. The RTL assertion R1 in ``hbs_return``
checks this bound. The arbiter registers ``ret_credit`` and takes the next
result two cycles later, so results leave a cluster at least once in 11
cycles. When all lanes offer a result in one cycle, the last one leaves
11 x (LANES - 1) cycles after the first, at cycle 21 of its lane's next job at
LANES 3 (32 at LANES 4), and its lane's prefetch still ends before cycle
68.

3.4 Scheduling
--------------

The scheduler gives waiting dependent builds (F1 from a stored KEY, and F2)
the queue credits and builder streams before run-ahead jobs. Within a
context the least-advanced chain goes first, so all chains finish within
the last step. A scan by step level is enough, in which a chain may take
run-ahead only at its context's lowest step level or the one above it.

Of two contexts the older always goes first, and the younger's jobs enter
only a queue that holds fewer than LANES jobs. The top counts a queue's jobs
as jobs sent less slot credits returned. A job goes to the cluster, among
those holding both credits, with the fewest queued jobs.

Each of the two builder streams builds one job at a time, in six cycles, and
can serve any cluster, but a cluster takes beats from one stream at a time.
The chain-end output reads finished chain values in chain order, the header
beat first and the older job first.

3.5 Turnaround
--------------

Turnaround is counted from the cycle in which the last of an F2 job's three
results is valid in its lane's H0 to the cycle in which the last beat of that
F2 job is written into a queue. It must be 14 cycles or fewer without
contention, that is with the store, the builder and the target queue idle.
The builder forms F2 from the result in the return register and reads the
other two rows from the store, both in one cycle when they lie in different
banks. The path is given below.

.. table:: Turnaround path

   =========  ============================================================
   Cycle      Event
   =========  ============================================================
   0          result valid in the lane's H0
   1          cluster return port register (``ret_valid``, ``ret_tag``,
              ``ret_data``)
   2          top return register, tag decoded, store read addressed for
              the other two rows
   3          SRAM read, both banks
   4          read data captured, mask XOR, beat 0 formed
   5          builder beat register drives the cluster's dispatch port
   6          cluster dispatch input register
   7 to 12    six queue writes, the job is complete at cycle 12
   =========  ============================================================

No register stands between the builder's beat register and the cluster's
dispatch input register, nor between the cluster's return port register and
the top's return register. When F2 or F1 arrives last, the two rows still to
be read lie in different banks and the path takes 12 cycles. When MASK
arrives last, the chain value and the F midstate share a bank and are read
one after the other, so the path takes 13.

Turnaround is measured on the RTL and on the final netlist from the
clusters' port activity, where the path runs from the ``ret_valid`` of the
last result (cycle 1) to the sixth dispatch beat at the port (cycle 10).
The port-to-port count must therefore be 11 cycles or fewer. By plan it is
9, and 10 when MASK arrives last.

4 Throughput
============

A key generation costs 4,089 compressions and a lane finishes one per 68
cycles, so it needs 4,089 x 68 = 278,052 lane-cycles, which is 23,171 cycles
on 12 lanes. A key generation must take at most 25,000 cycles at LANES 3
(25,000 x 3 / LANES in general). This holds for the first of two key
generations sent back to back, wherever the second descriptor arrives, with
the cycles counted as LAST_CYCLES counts them (Pastorale-HBS interface
specification, section 5.2). The lanes must therefore be busy 92.7% of the
time. The 1,829 cycles left cover the start-up (descriptor, seed midstates
and first dispatches, about 120 cycles) and the drain at the end (about
250).

A job-level cycle model of the rules of section 3 gave about 23,200 cycles at
LANES 3, 17,400 at LANES 4 and 34,800 at LANES 2. These are plan estimates
until the workload run measures them. The demand on each shared resource is
compared with its capacity below.

.. table:: Throughput budget

   ========================  ==========================  ==================================
   Resource                  Demand at LANES 3 (4)       Capacity
   ========================  ==========================  ==================================
   dispatch, all clusters    136 (181) bits a cycle      two streams of 128 bits
   dispatch, one cluster     3 (4) jobs per 68 cycles    about one job per 10 cycles,
                                                         set by the buffer credit
   queue SRAM port           36 (48) of 68 cycles        one access a cycle
   return, one cluster       3 (4) results per 68        one per 11 cycles at least
                             cycles
   context store             about 15% of bank cycles    one access a cycle in each bank
   end stream                269 beats per job           one beat a cycle
   ========================  ==========================  ==================================

5 Memories
==========

5.1 SRAM macro
--------------

All 16 memories are RM_IHPSG13_1P_256x64_c2_bm_bist (784.48 x 118.78 um,
pins on one long edge, Metal1 to Metal4), used through ``hbs_sram_256x64``.
A_BIST_EN and the other BIST inputs are tied low, A_BM is tied high, and
A_DLY is tied high as the datasheet asks. Every macro input comes from a
flip-flop.

At the slow corner read data appear 5.22 ns after A_CLK, and inputs must hold
about 1.05 ns. Of the 7.35 ns period, 1.91 ns are left after the uncertainty
for the read data's wire and the capturing register's setup. Read data
therefore go straight into a register placed in the SRAM's pin channel, with
no logic before it. The SRAM clock pins are clocked up to 0.3 ns ahead of the
registers around them, which adds that much to the read path and to the
input hold. The rest of the hold is met with delay cells.

No SRAM row is read before it has been written for the job that reads it,
so a reset need not clear the memories.

5.2 Queue
---------

Each cluster uses its two SRAMs at one shared address as one 128-bit memory,
``u_sram0`` holding bits 127:64 and ``u_sram1`` bits 63:0. Slot k (0 to 41)
takes rows 6k to 6k + 5 as below, and rows 252 to 255 are unused. Within a
row, the word of lowest number is in bits 127:96.

.. table:: Queue slot rows

   ==========  ======================
   Row         Contents
   ==========  ======================
   6k          start state, words 0-3
   6k + 1      start state, words 4-7
   6k + 2      block, words 0-3
   6k + 3      block, words 4-7
   6k + 4      block, words 8-11
   6k + 5      block, words 12-15
   ==========  ======================

The 16-bit tags of the 42 slots are kept in a tag store of flip-flops and
return with the results.

5.3 Context store
-----------------

The context store has two banks of four SRAMs, each bank 256 bits wide and
256 rows deep. Bank b holds the chain values and F midstates of context b,
the bitmasks of context 1 - b, and the seeds and seed midstates of context b.
The row map is the same in both banks, with the bases defined in
``hbs_pkg``, and is given below for chain i.

.. table:: Store rows of bank b

   ==========  =================================  ===================
   Rows        Contents                           Base in ``hbs_pkg``
   ==========  =================================  ===================
   0 + i       chain value, context b             ``ROW_CHAIN_VALUE``
   68 + i      F midstate, context b              ``ROW_F_MIDSTATE``
   136 + i     bitmask, context 1 - b             ``ROW_BITMASK``
   204         PUB_SEED, context b                ``ROW_PUB_SEED``
   205         SK_SEED, context b                 ``ROW_SK_SEED``
   206         PUB_SEED midstate, context b       ``ROW_PUB_MID``
   207         SK_SEED midstate, context b        ``ROW_SK_MID``
   ==========  =================================  ===================

That is 205 of 256 rows in each bank. The split puts the two rows that an
F2 build still has to read in different banks whenever F2 or F1 is the last
result, and MASK-last builds read one bank twice (section 3.5). A verification's signature values
are written into the chain value rows by the intake. Each bank makes one
access a cycle, and result writes go first.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The clocks and resets are listed below. These names are used in every
constraint, script and sign-off file.

.. table:: Clocks and resets

   ==============  ==============================  ===================================
   Name            Kind                            Value
   ==============  ==============================  ===================================
   ``clk``         core clock                      7.35 ns in func, 40 ns in shift
   ``host_clk``    register port clock,            20 ns in func, 40 ns in shift
                   asynchronous to ``clk``
   ``rst_n``       core reset, active low          synchronized in the top and in
                                                   each cluster
   ``host_rst_n``  host reset, active low          synchronized in ``hbs_regport``
   ==============  ==============================  ===================================

The only crossings are the register access handshake (request and
acknowledge through ``hbs_sync``, with command and read data held stable),
the synchronized core-in-reset bit and the reset releases.

6.2 Core reset alone
--------------------

``rst_n`` is asserted asynchronously and released through ``hbs_reset_sync``
in the top and in each cluster. Every core flip-flop with a reset then takes
its reset value. Both contexts are free, the chain state is clear, the
queues are empty, the lanes are idle and every credit is back at its reset
count. Jobs in flight are dropped. The register port keeps running, and a
core register access that meets the reset is held until the core has left
reset and has performed it. The core side of the crossing holds its read
data in flip-flops without reset, loaded before it raises its acknowledge,
so a core reset cannot change read data that the host side is taking. The
port behaviour is given in the Pastorale-HBS interface specification,
section 6.1.

6.3 Host reset alone
--------------------

``host_rst_n`` is asserted asynchronously and released through
``hbs_reset_sync`` in ``hbs_regport``. The host-clock flip-flops take their
reset values and the core keeps running. The crossing's command registers
(write flag, address and write data) have no reset and are loaded only when
the host side starts an access, so an access that has reached the core is
finished there with its command unchanged. The host side's synchronized copy
of the core's acknowledge resets to 1. After the reset no new access starts
until the core's acknowledge has been seen low, that is until the core has
finished the old access. The port behaviour is given in the Pastorale-HBS
interface specification, section 6.2.

6.4 Both resets
---------------

Both resets may be asserted together from any state and released in either
order. Each domain is then cleared as above, and an access in progress is
never acknowledged. The first access after both resets have ended is
answered within the bound of the Pastorale-HBS interface specification,
section 5.1, counted from the core leaving reset. No port accepts a transfer
while the logic behind it is in reset. After the resets every control output
of both levels (``job_ready``, ``end_valid``, ``end_last``, ``reg_ack``,
``disp_valid``, ``ret_valid`` and the credits) is known. Data registers
without reset, such as the crossing's command and read data and the lanes'
state, may stay unknown until they are loaded. The minimum length
of each reset is given in the Pastorale-HBS interface specification, section
6.3, and covers the two-flop synchronizers and the four-phase handshake.

6.5 Modes
---------

The two modes are set by the pins below.

.. table:: Modes

   =========  ===============  ===============  ==========================
   Mode       ``scan_en``      ``test_mode``    Clocks
   =========  ===============  ===============  ==========================
   func       0                0                7.35 ns and 20 ns
   shift      1                1                both at 40 ns (25 MHz)
   =========  ===============  ===============  ==========================

In shift mode ``test_mode`` bypasses every reset synchronizer, so each reset
pin drives its own domain's flip-flops directly.

7 Floorplan
===========

7.1 Size
--------

Utilization is the standard-cell and SRAM area over the core area on the
final layout. The cluster is sized for 52%, and the plain channels between
clusters are 30 um or narrower. The figures that set the outlines are given
below. The last column comes from the first synthesis and placement of
both levels (runs r01 and r03), and the flow takes the outlines from the
synthesized area.

.. table:: Sizes at LANES 3

   =======================================  ==================  ==================
   Figure                                   Plan estimate       Runs r01 and r03
   =======================================  ==================  ==================
   cluster flip-flops                       7,550               7,879
   cluster other cells                      12,000              21,907
   cluster cell area, placed                742,000 um2         743,737 um2
   cluster SRAM area                        186,400 um2         fixed
   cluster core, 1.5:1                      1,640 x 1,090 um    1,698 x 1,130 um
   cluster scan chain length, 20 chains     378                 394
   top cells, clusters excluded             12,000              32,824
   top core, 1.6:1                          6,750 x 4,220 um    6,981 x 4,363 um
   whole design, cells                      90,000              151,968
   =======================================  ==================  ==================

A lane holds about 1,830 flip-flops: a to h (256), W (512), H0 (256),
``next_state`` (256), ``next_block`` (512) and about 40 of control. Three
lanes, the port registers (420), the queue's read register (128), its write
buffer (768), the tag store (672) and about 60 of queue control give 7,550
flip-flops. At 68.9 um2 for a scan flip-flop (sg13g2_sdfrbp_1), about 9.5
um2 for another cell and 17% added for the clock tree and repair, the cells
take about 742,000 um2. With the two SRAMs the core at 52% is about
1,785,000 um2, which at 1.5:1 is 1,640 x 1,090 um.

The cluster row sets the top. Four clusters, three 30 um channels and two 50
um edges give 4 x 1,640 + 190 = 6,750 um, and the 1.6:1 outline is then
6,750 x 4,220 um. The top's own cells and its eight SRAMs fill under a tenth
of it.

7.2 Cluster
-----------

Two SRAMs side by side would take 1,570 of the 1,640 um and leave no room for
the pin strip. They are therefore stacked in the south-west corner, the lower
one mirrored (MX) and the upper one in R0, so that both pin edges face a
shared channel of 120 um that holds the queue's SRAM registers, a fixed tie
cell beside each held SRAM pin and, from release 2.0, spare islands
(section 11.4), and no other logic. The plan's 80 um
overflowed at the channel's east mouth, where about 570 wires met 306
tracks (run r05). The mouth carries the SRAMs' read and write registers,
resets and buffers, 507 wires at 120 um, and 120 um is the narrowest width
at which every gcell edge of the channel keeps free tracks at global route
(run r13). The stack is 784 um wide and about 358 um tall. The channel
opens east into a pin strip
on the south edge, about 850 um long, which holds the queue controller, the
return arbiter and every signal pin on Metal2 and Metal4. The lanes sit side
by side across the north part, about 545 um wide each. Cluster signals use
Metal1 to Metal5, and the grid uses Metal5 and TopMetal1.

7.3 Top
-------

The four clusters sit in a row across the north half, their south edges 20 um
above the midline. An interface band about 250 um tall under the row holds
the return registers, the builder and the return unit. The store sits under
the band in the middle, its SRAMs turned (R90 and R270) into four facing
pairs whose pin edges meet vertical channels of about 120 um that open north
into the band. The store is then about 1,430 x 785 um. The intake,
scheduler, digit unit and register port lie west of the store near their
pins, and the chain-end output lies east of it. The band north of the
clusters and the area south of the store hold no logic and carry the grid.
Top signals use Metal1 to TopMetal1, and TopMetal2 carries power only.

The longest 256-bit path, from the pin strip of ``u_cluster3`` to the store,
is about 3.2 mm. The pins are placed on the edges below.

.. table:: Top pin sides

   ====================================================  =============================
   Ports                                                 Edge
   ====================================================  =============================
   ``clk``                                               west, lowest pin
   ``job_``, ``reg_``                                    west, south half
   ``host_clk``, ``host_rst_n``                          west, beside ``reg_``
   ``end_``                                              east, south half
   ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,   south, west part
   ``scan_out``
   ====================================================  =============================

8 Timing
========

8.1 Corners and budgets
-----------------------

Setup is timed at the slow corner (1.08 V, 125 C) and hold at the slow and
fast (1.32 V, -40 C) corners, with 5% derates on cells and nets. Uncertainty
is 0.22 ns for setup and 0.05 ns for hold on every clock in both modes. The
port budgets below count from the mean clock arrival at the registers.
Inputs are driven by sg13g2_buf_4, outputs drive 10 fF and minimum delays
are 0.

.. table:: Port budgets

   =========  ======  =================  ==================
   Ports      Mode    Input delay        Output delay
   =========  ======  =================  ==================
   ``job_``   func    3.3 ns of clk      3.3 ns of clk
   ``end_``   func    2.9 ns of clk      2.9 ns of clk
   ``reg_``   func    10 ns of host_clk  10 ns of host_clk
   ``scan_``  shift   10 ns              10 ns
   =========  ======  =================  ==================

The cluster's constraints give its ports 4.0 ns of input and output delay.
That leaves 7.35 - 0.22 - 4.0 = 3.13 ns inside the cluster for each port
path, and 4.0 ns outside it for the top's wire and register over at most
3.2 mm (section 7.3). Flat timing over both levels checks the sum.
The register crossing and both resets are bounded by set_max_delay of one
destination period. No multicycle or false path inside one clock is used.

8.2 Clock tree
--------------

``clk`` enters at the south-west corner pin. A scripted trunk carries it to
the centre of the four cluster clock pins, where it splits into an H to the
clusters and a branch to the root of the top's own tree. Each route from the
corner pin has its own share of the 5.1 ns insertion limit, and the limit
applies to the later of the two routes.

.. table:: Insertion budget at the slow corner

   ===========================================  ========
   Part                                         Budget
   ===========================================  ========
   corner pin to the trunk's centre             1.2 ns
   trunk's centre to each cluster clock pin     0.8 ns
   inside a cluster, its own tree               2.1 ns
   trunk's centre to the top's sinks            2.9 ns
   insertion to any flip-flop or SRAM pin       5.1 ns
   ===========================================  ========

The trunk, from the corner pin to a cluster clock pin, has 2.0 ns in all,
which leaves 1.0 ns of the limit on the route through a cluster and 1.0 ns
on the route to the top's own sinks. Skew is measured over every register
and SRAM clock pin of both levels. It must be 0.6 ns or less within a
cluster and 0.8 ns or less across the hierarchy. In the release run (r16)
the cluster clock pins were reached in 1.92 ns, a cluster's own tree took
up to 2.01 ns, the top's sinks were reached in 3.80 ns and the latest sink
of both levels in 3.89 ns, with a skew of 0.47 ns over both levels and
0.45 ns within a cluster, at the slow corner with sign-off's extraction.

**Trunk.** The trunk rises 20 um inside the west edge to the midline, runs
east to the centre of the cluster clock pins and splits twice into an H, so
every cluster sees the same trunk. Its east-west runs are on Metal5 at
0.80 um, four times the minimum width, and its north-south runs on
TopMetal1 at 3.28 um, both at double spacing. A sg13g2_buf_16 stands every
1.5 mm along it, at every fork on each branch, and 10 um under each cluster
clock pin. The spacing follows from the wire's RC and the buffer's
slow-corner figures below.

.. table:: Trunk stage at the slow corner

   ===========================================  ====================
   Quantity                                     Value
   ===========================================  ====================
   Metal5 at 0.80 um, resistance r              0.13 ohm/um
   capacitance c, as extracted                  0.16 fF/um
   sg13g2_buf_16 delay t0 at 0.2 ns input edge  0.16 ns
   drive resistance Rd, input capacitance Ci    274 ohm, 16 fF
   via stack at each pin, Metal1 to Metal5      80 ohm
   ===========================================  ====================

A stage of length L takes t0 + (Rd + Rv)(cL + Ci) + rL (cL/2 + Ci), where
Rv is the via stack. The buffer's own delay dominates, so delay per unit
length is nearly flat from 1.5 mm to 2.6 mm (about 0.18 ns/mm). The edge
is what sets the spacing: on double-width Metal5, stages of 2 mm gave edges
of 0.47 ns at sign-off, over the limit below, and the wider wire with 1.5 mm
stages keeps them at 0.24 ns or less. At the 0.5 mm spacing of the first layout
the trunk took 0.32 ns/mm, 2.7 ns in all.

**Top trees.** The top's registers, SRAMs and clock gates get a tree from
the tree builder, whose root is then driven from the trunk's centre. The
tree has leaf clusters of at most 8 sinks (the library's fanout limit)
within 300 um, a skew bound of 0.3 ns and edges of 0.22 ns on estimated
wires, and each of its nets has a routed length bound of twice its half
perimeter plus 20 um. Each clock gate of the RTL is copied beside its
registers before the tree is built: a gate's registers are split by place
into groups of at most 48 within 400 um (width plus height), and each group
gets a copy of the gate at its centre with the same enable and test inputs.
A gate ahead of up to 265 registers over 1.5 mm had put the long wires
below the gate, where they came out 0.6 ns later after routing than
estimated.

**Windows.** A cluster's sinks lie between its clock pin's arrival plus the
shortest and the longest clock tree path of its Liberty view. The top's
registers and SRAMs are set inside that window, centre on centre within
0.1 ns, by sg13g2_buf_16 delays at the root of the top's tree or ahead of
both halves of the H, and no delay is added once the latest sink is past
4.8 ns. An SRAM clock pin more than 0.3 ns ahead of the registers' mean
arrival, or earlier than every register and cluster sink, gets a
sg13g2_buf_4 delay, so that the SRAMs keep a lead of at most 0.3 ns on the
mean (section 5.1). This is done at the clock stage on estimated wires and
again on the routed tree with extracted parasitics, before timing is
repaired. The flow's estimates and extraction take the kit's via resistance
(20 ohm a cut on Via1 to Via4), as sign-off does. The registers on port
paths (``job_``, ``end_``, ``reg_`` and those facing the clusters' ports)
then lie within 0.5 ns of the mean arrival, the window that sign-off allows
with macros.

**Edges.** Every clock net of both levels, in both modes, is held to a
transition of 0.30 ns (``set_max_transition -clock_path``). A clock edge
that slow lets the buffers' delay follow their input edge strongly, and it
is 4% of the period. The limit is met at the slow corner with the largest
extraction, where the trees are built to 0.22 ns. Register clock pins are
held separately to the 150 ps at typical that sign-off allows. ``host_clk``
has its own small tree at the west edge. The shift clock is ``clk`` at
25 MHz on the same trees.

9 Power grid
============

VDD and VSS each enter at five TopMetal2 taps from the chip's core ring,
three on the north edge and two on the south, which are the supply sources
of the top's analysis. The cluster grid has Metal5 horizontal and TopMetal1
vertical straps (2.2 um at a 75.6 um pitch), and its Metal5 straps cross
the SRAMs' Metal4 supply pins (VDD, VDDARRAY, VSS). The Metal5 pitch leaves
the lanes' horizontal routing free under it. The cluster's TopMetal1 straps
are its supply pins.

The top carries about 0.2 A a rail from the edges to the cluster row and
the store, so its grid is built from the taps inward. The table below
gives its parts.

.. table:: Top grid

   ==========================  ============================================================
   Part                        Shapes
   ==========================  ============================================================
   straps                      TopMetal2 horizontal, 16 um at a 60 um pitch, across the
                               die; TopMetal1 vertical, 2.2 um at 75.6 um, over the logic
   spines                      TopMetal2 vertical, 25 um, on every third TopMetal1 line
                               counted over both nets, so the nets alternate every
                               113.4 um; a spine cuts the other net's straps
   spines over a cluster       on the cluster's own TopMetal1 pin straps, 15 a cluster,
                               joined to them by TopVia2 arrays every 20 um, from the
                               north edge to 60 um below the cluster row
   spines over the logic       on the core TopMetal1 straps of their net, from the south
                               edge to the clusters' halo
   open areas                  in the band north of the clusters and south of the store,
                               which hold no cells, 25 um TopMetal1 lines east to west
                               and 25 um TopMetal2 columns north to south, the nets
                               alternating every 37.8 um
   taps                        a 25 um square at the die edge, at the end of the
                               nearest column of its net
   rail feeders                TopMetal1 vertical, 2.0 um, two of each net between
                               neighbouring straps of that net, over the logic (section 9.1)
   ==========================  ============================================================

The spines are an addition to the first plan, whose taps joined only the
outermost TopMetal2 strap and whose current reached the clusters through
2.2 um TopMetal1 straps (10.4% drop at sign-off, run r09). Each net takes a
third of each layer in the open areas, so both top layers stay under their
70% density limit, and no line reaches the 30 um above which the kit asks
for slits. TopMetal2 lines wider than 5 um keep 5 um apart where they run
side by side for over 50 um, in straps and rings alike.

The grid must hold two limits at 1.25 times the workload power, on each
rail: a static drop of 2% of the supply, and a current under 70% of the
DC electromigration limit at 125 C on every strap, via array and tap. The
workload is the sustained key generation with all twelve lanes busy and
the store streaming, analysed at the slow corner (125 C) with the
activity of the workload run over its saturated window, from the first
to the last bench step in which every lane finished (Pastorale-HBS
testbenches, section 6, gives the measure). Static drop and current are
linear in power, so the limits are 1.6% and 56% at the workload power. The levels' drops add, and the drop is
shared between them as below.

.. table:: Static drop per rail

   ==========  ==============  ==============  ===================
   Level       Workload power  1.25 times it   1.25 times it (mV)
   ==========  ==============  ==============  ===================
   top         1.2%            1.5%            16.2
   cluster     0.4%            0.5%            5.4
   sum         1.6%            2.0%            21.6
   ==========  ==============  ==============  ===================

The kit's technology LEF gives each layer's DC limit
(``DCCURRENTDENSITY AVERAGE``) without a unit, and the LEF format would
read a cut layer's value per square micron of cut. The SG13G2 Process
Specification, Rev. 1.2, section 2.15 (Maximum Current Densities) gives
the same values per micron of line width for the metals and per via for
the cut layers, so a via array is allowed its layer's value once for each
cut. Read per square micron, a Via1 cut of 0.19 um would be allowed
14 uA. The values are listed below.

.. table:: DC current limits of the kit

   ====================  ==============
   Layer                 Limit
   ====================  ==============
   Metal1                1 mA/um
   Metal2 to Metal5      2 mA/um
   TopMetal1             15 mA/um
   TopMetal2             16 mA/um
   Via1 to Via4          0.4 mA a via
   TopVia1               1.4 mA a via
   TopVia2               10 mA a via
   ====================  ==============

**Limit at 125 C.** The process specification gives these limits for
11 years at 105 C, at under 0.01% failures (its appendix A.v), and none
for 125 C, the temperature of the slow corner at which the grid's
currents are taken. The limit at 125 C for the same lifetime is estimated
from Black's equation for electromigration (J. R. Black,
"Electromigration - A Brief Survey and Some Recent Results", IEEE
Transactions on Electron Devices, 1969), MTTF = A J^-n exp(Ea / kT).
Equal lifetimes at both temperatures give

   J(125 C) = J(105 C) exp(-(Ea / (n k)) (1 / T105 - 1 / T125))

with T105 = 378.15 K, T125 = 398.15 K and k = 8.617e-5 eV/K.

- Current exponent n = 2. The kit's five thin and two thick metals are
  aluminium (process specification, section 1), and 2 is Black's own
  exponent for aluminium lines, whose lifetime is set by the nucleation
  of voids. An exponent of 1, as for growth-limited failure, would halve
  the factor again (0.250); this is the estimate's largest uncertainty.
- Activation energy Ea = 0.9 eV. Values quoted for aluminium-copper lines
  lie between about 0.5 and 0.9 eV, depending on whether grain-boundary
  or interface diffusion leads. The higher the energy, the faster the
  lifetime falls with temperature and the lower the limit at 125 C, so
  the top of the range is taken. At 0.7 eV the factor would be 0.583.
- The cut layers fail by voiding of the aluminium line at the cut, so the
  metals' model is used for the vias too.

The factor is 0.4997, so the limit at 125 C is half the kit's value, and
70% of it is 35.0% of the kit's 105 C value. The figures below are an
estimate, since the kit gives no temperature dependence of its own.

.. table:: DC current limits at 125 C (estimate)

   ====================  ==============  ======================
   Layer                 Limit           70% of it
   ====================  ==============  ======================
   Metal1                0.50 mA/um      0.35 mA/um
   Metal2 to Metal5      1.00 mA/um      0.70 mA/um
   TopMetal1             7.50 mA/um      5.25 mA/um
   TopMetal2             8.00 mA/um      5.60 mA/um
   Via1 to Via4          0.20 mA a via   0.14 mA a via
   TopVia1               0.70 mA a via   0.49 mA a via
   TopVia2               5.00 mA a via   3.50 mA a via
   ====================  ==============  ======================

The project's grid script (``tests/grid``) judges every strap, via array
and tap against 70% of these limits at 1.25 times the workload power, and
also gives each worst figure as a share of the kit's 105 C value.

The cluster's own analysis is fed at every TopVia2 array that the top
places on its TopMetal1 pins, at strap crossings and along the spines, and
the top's analysis at the ten taps. Current from the north taps to the
south half passes through the clusters' TopMetal1 straps and the spines
over them, which an analysis of either level alone does not see in full.
Drop and current density are therefore also analysed on one grid that
merges the top and the four clusters, fed only at the ten taps.

Sign-off analyses each level at the workload power, and its drops and
currents are multiplied by 1.25. The merged grid is analysed at 1.25 times
the workload power. The workload power is sign-off's power over the
saturated window of each bench's workload run (``[power] from_ns`` and
``to_ns``). In the release run r17 that is 227.3 mW for the whole block
over 2.50 to 342.39 us of the top bench's two key generations (of
344.7 us), in which each cluster counts with the 45.99 mW of its own
bench's window (1.35 to 173.47 us of 175.2 us). Over the whole runs the
same layouts drew 225.4 mW and 45.58 mW (run r16), so the window adds
0.8% and 0.9%. The table below gives r17's figures, with the worst strap,
via array and tap over the top, the cluster and the merged grid as shares
of the limit at 125 C and, in brackets, of the kit's 105 C value.

.. table:: Grid figures at 1.25 times the workload power, run r17

   ================================  ================  ================  ========
   Figure                            VDD               VSS               Limit
   ================================  ================  ================  ========
   power, whole block                284.1 mW          284.1 mW
   drop, top                         0.829%            0.825%            1.5%
   drop, cluster                     0.143%            0.127%            0.5%
   drop, sum of both levels          0.972%            0.952%            2.0%
   drop, merged grid                 0.820%            0.818%            2.0%
   worst strap                       64.9% (32.4%)     46.7% (23.3%)     70%
   worst via array                   18.1% (9.0%)      12.3% (6.2%)      70%
   worst tap                         29.9% (15.0%)     29.3% (14.7%)     70%
   ================================  ================  ================  ========

Nothing is over 70% of the limit at 125 C, and the grid is left as it is.
The worst strap is a 0.44 um Metal1 rail of the top at (3311.55,
1708.56), 0.7 um from the Via1 array of five cuts at (3312.28, 1708.56)
that is the top's worst; the worst via array is a TopVia1 array of two cuts in the merged
grid, and the worst tap a north TopMetal2 tap. The strap's 64.9% leaves
5.1 points to the limit; a current exponent of 1 in place of 2 would put
it at 130%.

9.1 Rail feeders
----------------

In releases 1.0.1 and 1.1 the worst current of the whole grid was the
Metal1 rail of the top named above, at 64.9% of the 125 C limit. With a
current exponent of 1 the 125 C limit would be a quarter of the kit's value
and the same rail would stand at 130%, so compliance rested on the choice
of exponent. Release 2.0 takes every strap, via array and tap of the top to
35% of the limit with exponent 2 or less, and to 70% of the limit with
exponent 1 or less (35% with exponent 2 is 70.04% with exponent 1, so
both are checked).

A rail collects the current of the cells along it and delivers it to the
nearest via stack of its net on either side. With the current spread
evenly along a row, the current that reaches a stack from one side is that
of the cells over half the distance to the next stack of the same net, so
the rail's worst current falls in proportion to that distance. The top's
main TopMetal1 straps of one net are 75.6 um apart, and 35% needs a stack
at least every 75.6 x 35 / 64.9 = 40.8 um.

Two 2.0 um TopMetal1 feeders of each net are therefore placed between
neighbouring main straps of that net, with via stacks down to every rail
that they cross and TopVia2 arrays up to the TopMetal2 straps. A TopMetal2
spine stands on a main strap and takes out the other net's TopVia2 arrays
within 14.5 um of its centre (half the 25 um spine and TopMetal2's 2 um
spacing), so every feeder stands 16.8 um from the nearest main strap of the
other net. The table below gives the order of the lines over one pitch.

.. table:: TopMetal1 lines over one 75.6 um pitch of the top

   ==========  ========  ========
   Offset      Net       Line
   ==========  ========  ========
   0.0 um      VDD       main, 2.2 um
   16.8 um     VSS       feeder
   21.0 um     VDD       feeder
   37.8 um     VSS       main, 2.2 um
   54.6 um     VDD       feeder
   58.8 um     VSS       feeder
   ==========  ========  ========

Between the main straps the largest distance between stacks of one net
falls from 75.6 um to 33.6 um, 44% of it. The worst rail of r17 was not
such a gap but a rail end that ran 70.4 um past its last stack, and with
the feeders no rail end runs more than 34.3 um past one. Over the store
the memories' grid takes the place of the core straps, and a rail that
crosses above a memory's halo can run up to 174 um between stacks, but
its cells draw less. These are estimates; the grid run on the final
layout gives the figures (section 9.2). The feeders end where the main
straps end, at the open areas and the memories' halos. The layout stage
checks every feeder's net at its offset. The
feeders take four more lines of each 75.6 um from TopMetal1's signal
tracks and block Metal2 to Metal5 at their via stacks.

The rows beside the store's SRAMs end at the memories' 5 um halos. They
carry the densest loads of the top, and the pattern above puts stacks
near their ends only where its offsets happen to fall. In r23 the worst
rail of the top stood in the 30 um gap between the first two SRAM pairs,
whose VDD rails ran 13.42 um from their west end to the only VDD stack
(36.16%), and the worst VSS rail in the 120 um channel between the first
pair's two SRAMs, 7.4 um from a stack in a stretch of 33.6 um between two
(32.72%).
Per micron of run the gap's rail drew 2.7 points of the limit, so a run of
12 um or less keeps such a rail under 32.4%.

The grid stage therefore treats every rail that ends at a memory's halo.
For each net and each group of rails of one extent it takes the stretch
with the longest run from a point of the rail to a stack of its net (a
rail end at a halo counts, and so do the stretches between stacks where
both ends lie at halos), and splits it with a further 2.0 um TopMetal1
feeder where the run left is least, until no run exceeds 12 um
(``halo_rail_reach``) or no place shortens it. A feeder keeps the kit's
TopMetal1 spacing of 1.64 um from every line, stays out of the other net's
spines (25 um, with TopMetal2's 2 um spacing on each side), and gets a via
stack on every rail of its net in the group and TopVia2 arrays to the
TopMetal2 straps and spines of its net. The stage fails if a feeder is
left without a TopVia2 array once the spines stand.

Where a run stays over 12 um, the stretch lies under a spine of the other
net, where no feeder can reach TopMetal2. The part of such a stretch
farther than 12 um from a stack becomes a placement blockage over the
rows of the group, so that no cell draws current beyond reach. Eight
strips of 3.8 to 18.2 um, 57,545 um2 in all, are kept free of cells, out
of the store's channels of 110 um. The table below gives the longest runs
before the blockages and the strips, as the stage prints them on every
run.

.. table:: Longest run from a rail ending at a memory's halo to a stack of its net

   =========================  ====================  ============================  ========
   Rails (x)                  VDD                   VSS                           Feeders
   =========================  ====================  ============================  ========
   10 to 2,725 um, west       17.48 -> 5.78 um      34.28 -> 11.38 um             2
   2,854 to 2,964 um          16.80 um, 1 strip     21.40 -> 10.50 um             3
   3,093 to 3,113 um          13.36 -> 6.32 um      10.52 um                      1
   3,242 to 3,351 um          18.08 um, 3 strips    22.28 -> 11.56 um             2
   3,480 to 3,500 um          15.68 -> 5.80 um      11.84 um                      1
   3,629 to 3,739 um          27.92 -> 10.50 um     23.20 -> 16.80 um, 1 strip    3
   3,868 to 3,888 um          14.92 -> 5.00 um      10.96 um                      1
   4,017 to 4,127 um          30.16 um, 2 strips    20.48 -> 10.50 um             3
   4,256 to 6,971 um, east    18.40 um, 1 strip     22.60 -> 7.50 um              1
   =========================  ====================  ============================  ========

The rails of the channels between the clusters end at the clusters'
halos too, but hold no cells. The floorplan check finds no cell in a
placement blockage.

9.2 Grid figures of release 2.0
-------------------------------

The table below gives the release run r24's grid figures at 1.25 times
the workload power, over each bench's saturated window (236.57 mW for the
block, each cluster counted with the 47.32 mW of its own bench). Current
shares are of the limit at 125 C with exponent 2 and, in brackets, with
exponent 1.

.. table:: Grid figures at 1.25 times the workload power, run r24

   ==================================  ==================  ==================  ==============
   Figure                              VDD                 VSS                 Limit
   ==================================  ==================  ==================  ==============
   drop, top                           0.627%              0.727%              1.5%
   drop, cluster                       0.138%              0.110%              0.5%
   drop, sum of both levels            0.765%              0.838%              2.0%
   drop, merged grid                   0.723%              0.724%              2.0%
   top, worst strap                    30.35% (60.74%)     28.98% (57.99%)     35% (70%)
   top, worst via array                6.10% (12.21%)      10.49% (20.99%)     35% (70%)
   top, worst tap                      30.35% (60.74%)     25.10% (50.23%)     35% (70%)
   merged, worst tap                   29.99% (60.00%)     31.34% (62.71%)     35% (70%)
   merged, clusters' own straps        40.56% (81.17%)     30.03% (60.08%)     70%
   cluster, worst strap                32.48% (65.00%)     25.87% (51.77%)     70%
   cluster, worst via array            7.72% (15.44%)      6.60% (13.20%)      70%
   ==================================  ==================  ==================  ==============

Every figure is within its limit. The top's worst strap is a TopMetal2
spine beside a north tap, at 30.35%, and its worst rail a VSS rail in the
store's second 30 um gap, whose VSS rails keep 11.84 um to their stack,
at 28.98%. In r23, before the feeders at the halos, the worst rail stood
in the first gap at 36.16% (72.35% with exponent 1). In the merged grid
the clusters' own worst strap reads 40.56% of the limit, within the
cluster's 70%, and 81.17% with exponent 1, for which the cluster has no
target.

10 Scan
=======

Every flip-flop is a scan flip-flop, and a chain holds at most 450
flip-flops of one clock. Each cluster has ``hbs_pkg::CLUSTER_SCAN_CHAINS``
chains (20) and the top ``hbs_pkg::TOP_SCAN_CHAINS`` (88), to be revised
from the synthesized register count. Each cluster chain starts and ends on a
top-level scan flip-flop beside the cluster's pin strip, so every scan port
path starts or ends on a top register, and a chain counts at most 450
flip-flops over both levels. The ``host_clk`` flip-flops form chains of their
own. No chain ends on a synchronizer's first stage.

Flip-flops are swapped to their scan twins after the floorplan, and chains
are stitched by location after the first global placement. ``scan_en`` is
driven through a buffer tree. Clock gates take ``scan_en`` on their test
enable. In the RTL ``scan_out`` reads 0.

11 Spare cells and ID revision
==============================

11.1 Purpose
------------

After tape-out a fix is cheapest as a change of the metal and via layers
alone, with the transistor and contact layers of the base kept. Every
cell that such a fix needs must therefore already stand in the layout.
Both levels carry islands of spare cells for this, and ID bits 7:0 come
from tie cells that a change of metal can swap. The cluster has its own
islands, so that a fix inside the cluster needs no change at the top.

11.2 Island
-----------

An island holds the cells of the small fixes that a register block or a
control path needs after tape-out, such as the register and read of
release 1.1's LAST_JOB at a smaller width. The table below gives them.

.. table:: Cells of an island

   ====================  ======  ================================================
   Cell                  Count   Use in a fix
   ====================  ======  ================================================
   ``sg13g2_sdfrbpq_1``  2       a register of up to two bits, with reset and
                                 scan, on the nearest ``clk`` leaf
   ``sg13g2_mux2_1``     1       the load multiplexer of a register bit
   ``sg13g2_nand2_1``    2       decode of a word from an existing decode
                                 output, a gated control, a second load
                                 multiplexer with the inverters
   ``sg13g2_nor2_1``     2       decode, a clear, a gated control
   ``sg13g2_inv_1``      2       an inverted control, the select of a NAND2
                                 multiplexer
   ``sg13g2_a21oi_1``    1       a read gate into an existing AND-OR read
                                 multiplexer (even islands)
   ``sg13g2_o21ai_1``    1       the same in OR-AND form (odd islands)
   ``sg13g2_buf_4``      1       a repeater on a long wire
   ``sg13g2_tiehi``      1       the island's high tie, and a constant of a fix
   ``sg13g2_tielo``      1       the island's low tie, and a constant of a fix
   ====================  ======  ================================================

A fix of release 1.1's size, 36 flip-flops with their multiplexers and
gates, is beyond this plan and stays an all-layer change. A fix of up to
two register bits, or up to about ten gates, at one place is within reach
of one to three islands.

11.3 Reach
----------

A fix wires a spare to the logic that it changes. The reach of an island,
the radius R within which every function cell of the level stands from an
island's centre, is set by the delay of one spare stage on that wire. A
wire between two points at most R apart is at most 1.41 R long with
Manhattan routing, and is taken at 0.2 fF/um (the flow's 0.17 fF/um and
the 12% more that sign-off extracts). The delays below are the slow
library's at an input slew of 0.2 ns.

.. table:: One spare stage over the longest wire of an island's reach

   ==========  ======  =======  =====  ======  =====  =====  =====  =====  =====
   Level       R       Longest  Load   NAND2   INV    BUF4   NOR2   AOI21  OAI21
                       wire                                         MUX2
   ==========  ======  =======  =====  ======  =====  =====  =====  =====  =====
   cluster     150 um  212 um   47 fF  0.46    0.34   0.26   0.56   0.57   0.67
                                                                    0.44
   top         200 um  283 um   62 fF  0.56    0.40   0.28   0.70   0.72   0.83
                                                                    0.55
   ==========  ======  =======  =====  ======  =====  =====  =====  =====  =====

The load is the wire and about 5 fF of pin, and delays are in ns. A fix
that takes a signal out to an island and back through two stages costs
0.8 to 1.5 ns at the top and 0.7 to 1.2 ns in the cluster, depending on
the cells. Such a fix fits where its endpoint has that much setup slack,
which the register block's paths have (3.6 to 4.6 ns at the top), but an
output register such as ``job_ready``'s has about 0.5 ns. A fix there
enters at an earlier input of the path, where the slack allows it, and
the fix's own timing run decides. A larger reach would put two stages
well past 1.5 ns, and a smaller one would need islands in proportion to
1/R^2. The cluster has the smaller reach because its logic is dense and
its paths are near the period.

11.4 Placement
--------------

The spare stage (``flow/spares.tcl``) runs after global placement and before
the scan stitch. Islands stand on a staggered grid, whose points lie
1.73 (R - m) apart along a row and whose rows lie 1.5 (R - m) apart, every
other row shifted by half a step. Every point of the plane is then within
R - m of a grid point. An island stands within its margin m of its point,
so every cell within R - m of a point is within R of its island. The margin
is 15 um in the cluster and 10 um at the top.

A point takes an island where a cell of the global placement, the site
nearest a signal pin, at which its port buffer will stand, or a free row
site (sampled every 40 um) lies within R - m of it, and a free spot lies
within m of it. The free rows count because repair and the clock and reset
trees later put cells where none stood at global placement, and the
store's memories and the open bands of the top, which have no rows, get
no islands. A cell or row site that no such island reaches then gets an
island at the nearest free spot, at a grid point further off or beside
the cell itself, in a memory channel if no other site is near. These
islands stand farther than m from a grid point. Each level's check
measures the final reach (section 11.7).
Islands are placed legally on free rows, clear of macros and their halos,
blockages and fixed cells, in two rows of about 30 um or one of 59 um, and
are fixed. Detailed placement then moves the other cells off them.

11.5 Connections and function mode
----------------------------------

Every spare input is tied through its island's own tie cells, so that a
fix frees it with a cut of metal. Outputs stay open, except the flip-flops'
``Q``, which the scan stitch uses. The table below gives the flip-flops'
pins.

.. table:: Pins of a spare flip-flop

   ===========  ===============================================================
   Pin          Connection
   ===========  ===============================================================
   ``D``        the island's low tie
   ``RESET_B``  the island's high tie
   ``CLK``      the level's ``clk`` port net before the clock tree is built, so
                that the tree puts the flip-flop on its nearest leaf, or
                ``host_clk`` in one island of the top
   ``SCE``      the ``scan_en`` net, whose buffer tree is built over it
   ``SCD``      the chain, which the stitch builds by location as for every
                other scan flip-flop
   ``Q``        the next scan input of the chain
   ===========  ===============================================================

The top's island nearest the middle of the register port's ``host_clk``
flip-flops has its two flip-flops on ``host_clk``, so that a fix on the
host side of the register crossing has registers too. They join the
``host_clk`` chain.

In function mode ``scan_en`` is 0, so a spare flip-flop loads 0 at every
``clk`` edge, and ``Q`` reaches only a scan input that ``scan_en`` holds
off. A spare flip-flop is not reset, since its ``RESET_B`` is tied high,
and its ``Q`` is unknown only until the first ``clk`` edge. In shift it is
a chain member like any other, so the chains keep their order when a fix
uses one. Every spare cell and tie net is ``dont_touch`` from the spare
stage on, so that no repair, resizing or buffering changes them, and the
stitch lifts this only to join a flip-flop's scan input.

A fix that uses a spare flip-flop cuts ``D`` and ``RESET_B`` from the ties
and joins them to its data and to the nearest net of the core reset tree.
The flip-flop's clock pin stays on the leaf that the tree gave it, so the
tree and its skew stand as signed off. Hold into the flip-flop's ``D`` was
never timed while ``D`` sat on a tie, and is checked by the fix's own
timing run. Every spare flip-flop stands on an ungated leaf whose arrival
lies within the range of the function registers near it.

11.6 ID revision
----------------

``hbs_revision`` gives ID bits 7:0. Each bit has a tie-high and a tie-low
cell (``u_regport.u_revision.g_bit[i].u_high`` and ``u_low``), and the
bit's net is on the one that gives revision 3. Both cells are kept by
synthesis (``keep``), and the spare stage places each pair side by side in
one row, beside the cell that reads the bit, fixed and ``dont_touch``. The
stitch's removal of unread ties passes them by. Revision 4 moves the nets
of bits 0 and 1 from the tie-high to the tie-low cell and that of bit 2
from the tie-low to the tie-high cell, in metal and vias alone.


11.7 Cost
---------

The table below gives the islands of the release run r24 and what they
cost. Power is the spares' own, over each bench's saturated window, and
is the clock power of their flip-flops, measured in r23 on 50 and 124
islands and not again in r24. Their gates and ties draw only leakage, of
the order of nanowatts.

.. table:: Spare islands and their cost, run r24 (spares' power of r23)

   =====================================  ==============  ==============
   Figure                                 Cluster         Top
   =====================================  ==============  ==============
   islands                                50              128
   spare cells                            650             1,664
   spare flip-flops (clock pins added)    100             256
   function cells of the final layout     37,048          59,100
   spares' share of them                  1.75%           2.82%
   farthest function cell from an island  135.0 um        189.7 um
   reach R                                150 um          200 um
   spare cell area                        11,160 um2      28,560 um2
   spares' power over the window, r23     0.49 mW         1.16 mW
   level's power over the window          47.32 mW        236.57 mW
   longest scan chain                     399             447 (with the
                                                          cluster chain)
   cluster utilization with spares        51.56%
   =====================================  ==============  ==============

The top's share is higher than the cluster's because its cells are spread
thin over a band about 1 mm high and 7 mm long, so that covering it within
200 um takes islands in proportion to its area rather than its cells. The
block's four clusters and its top carried 3.11 mW of spare power together
in r23, 1.3% of the block's power. The top's islands take 0.09% of its
core area. The spare flip-flops add 100 clock pins to each cluster's tree
of 7,879 registers and 256 to the top's of 6,724 (``host_clk`` takes two
of them).

11.8 A metal-only change
------------------------

A later release that fixes 2.0 in metal alone starts from 2.0's routed and
filled database. The fix is made by query on named spare cells: their
ties are cut, their pins joined to the fix's nets, and only the touched
nets are routed again on the metal and via layers, with every other net
held. Its sign-off configuration keeps the base layers with ``[frozen]``
(``keep = ["base_layers", "ports", "pins", "pin_order", "outline",
"clock_tree"]``, with TopMetal2 and TopVia2 among the frozen layers), so
that the same cells stand in the same places with the same fill and the
power grid stands as signed off, and its equivalence reference is the
changed RTL, synthesized with this release's settings. The spare cells' names are listed in the routed
netlist and in ``build/LEVEL/5_spares.rpt`` with their places. A fix
that uses a spare flip-flop keeps the chains' order and length, but test
patterns must be made again for the changed logic.

11.9 Release 2.1 fix
--------------------

Release 2.1 adds STATUS bit 9 (``waited``) and reads ID revision 4
(Pastorale-HBS interface specification, section 5.2). The RTL change is a
patch of 2.0's sources (``eco/rtl.patch``). The layout change is made on
2.0's routed and filled top (``flow/hbs_top_eco/``) from spare cells
alone, with no cell added, removed, moved or resized. The flag's next
state is the RTL's, written for the cells of one island as below.

.. code-block:: text

   next  = set OR (waited AND NOT clear)
   set   = job_valid AND NOT job_ready
   clear = a performed write of STATUS with bit 9 set

The netlist already holds every term of it. ``job_valid`` leaves its port
buffer for one NAND2 of the intake, which reads a copy of ``job_ready``
taken after the output register and gives NOT accept, so set is
``job_valid`` AND (NOT accept). The clear of STATUS bit 8, a NAND3B
in front of ``u_registers.dropped``, reads the inverted write strobe and
the decode of word 0x14, which bit 9 shares with ``command_wdata[9]``.
The read multiplexer's bit 9 is 0 whenever word 0x14 is addressed, so a
MUX2 on the word decode puts the flag in its place in front of the AND-OR
gate that loads ``read_data[9]``. ``job_ready``'s own output path gains
no load.

The script finds every term by query and stops where the netlist differs
from this derivation. The island is the nearest odd island (the odd
islands carry the OAI21) whose cells are all unused and whose flip-flop is
on the ``clk`` tree. In 2.0's layout that is island 65, 249.7 um from the
mean place of the six tapped drivers. The table below gives the fix.

.. table:: Cells of the fix, island 65

   ====================  ====================  ===================================================
   Cell                  Kind                  Function
   ====================  ====================  ===================================================
   ``spare_65_buf_0``    ``sg13g2_buf_4``      ``job_valid`` delayed for hold (``waited_valid``)
   ``spare_65_nand2_0``  ``sg13g2_nand2_1``    NOT set (``waited_set_n``)
   ``spare_65_nand2_1``  ``sg13g2_nand2_1``    NOT (word 0x14 AND ``command_wdata[9]``)
   ``spare_65_nor2_0``   ``sg13g2_nor2_1``     clear, from the inverted write strobe
   ``spare_65_inv_0``    ``sg13g2_inv_1``      NOT waited
   ``spare_65_o21ai_0``  ``sg13g2_o21ai_1``    next = NOT ((NOT waited OR clear) AND NOT set)
   ``spare_65_flop_0``   ``sg13g2_sdfrbpq_1``  waited
   ``spare_65_mux2_0``   ``sg13g2_mux2_1``     read bit 9, waited when word 0x14 is addressed
   ====================  ====================  ===================================================

The flip-flop keeps its clock pin on ``clknet_leaf_101_clk``, where the
tree put it, and its scan pins, so every chain keeps its order and
length. Its ``RESET_B`` joins ``reset_tree0_4_4_6_1_0_out``, the net of
the core reset tree with a reset pin nearest to it among those with fewer
than the library's 8 loads (a ``sg13g2_buf_1`` with 6). The island keeps
one flip-flop, one NOR2 and one inverter, and its ties still hold them.

``job_valid`` reaches D through the fewest stages of the fix, and its
minimum input delay is 0 ns at the mean clock arrival. Without a buffer
the flow's hold slack into D was 0.093 ns, the thinnest of the layout at
the fast corner. The island's BUF4 on the ``job_valid`` branch adds about
0.04 ns to it, and that branch stays the shortest path into D.

Each tap adds a wire from the island to the nearest pin of its net and one
input pin. The table below gives the wires as the script measures them
before the change, the added load at 0.2 fF/um with the pins, and the
delay that the load adds to the net's driver in the slow library at an
input slew of 0.2 ns.

.. table:: Nets that the fix taps, estimates before the change

   ==============================  ====================  =======  =======  ========
   Net                             Driver                Wire     Added    Added
                                                                  load     delay
   ==============================  ====================  =======  =======  ========
   ``job_valid`` after its buffer  ``sg13g2_buf_2``      200 um   44 fF    0.10 ns
   NOT accept                      ``sg13g2_nand2_2``    246 um   52 fF    0.18 ns
   word 0x14 decode                ``sg13g2_nor2_2``     312 um   70 fF    0.23 ns
   inverted write strobe           ``sg13g2_nand2_2``    266 um   56 fF    0.18 ns
   ``command_wdata[9]``            ``sg13g2_sdfrbpq_2``  339 um   71 fF    0.17 ns
   read multiplexer bit 9          ``sg13g2_buf_1``      327 um   38 fF    0.15 ns
   core reset net                  ``sg13g2_buf_1``      200 um   45 fF    0.18 ns
   ==============================  ====================  =======  =======  ========

The read multiplexer's bit also passes the MUX2 and a new wire of about
255 um back to the AND-OR gate, about 0.45 ns in all. The paths that the
taps lengthen have the slack for these in the flow's timing of 2.0: the
accept path from ``job_valid`` 1.35 ns, the register decode and read
paths 3.5 to 4.9 ns, the release of the core reset 2.7 ns. No wire needs
a repeater, so the buffer serves hold alone. These are estimates, and the
job stream's input takes the largest share of its slack. In run r25 the
sign-off setup slack from ``job_valid`` fell from +1.521 ns to +1.012 ns,
twice the estimate, and ``job_ready``'s output path kept +2.045 ns of
setup and +0.535 ns of hold before and after the fix.

ID revision 4 moves the nets of bits 0 and 1 from their tie-high to their
tie-low cells and that of bit 2 from its tie-low to its tie-high cell
(section 11.6). Each tie cell that no longer drives its bit is left on a
net of its own with no other pin.

The fix's targets follow from the netlist change. Seven base nets gain or
lose a pin (the six taps and the reset net), the flag's ``Q`` net gains
two, the island's two tie nets lose pins, seven nets are new (the outputs
of the fix's cells but the flip-flop) and the three ID bit nets change
their driver. That is 23 nets, 20 of which carry wires afterwards, since
the three nets left on unused ties have a single pin. Pins that had no
wire before the fix (the new outputs and the ties that now drive a bit)
may be shut in by other nets' wires, so a held net with Metal1, Metal2 or
Via1 within 0.3 um of such a pin is routed again too. In 2.0's layout
three held nets lie over the tie-low cell of ID bit 1 and its
neighbours, and are counted as rerouted.

.. table:: Targets of the release 2.1 fix

   =================  ======  ===============================================
   Figure             Target  Derivation
   =================  ======  ===============================================
   cells added        0       spares only
   cells removed      0       no fill taken out, no diode added
   cells moved        0       the base layers stand
   cells resized      0       no repair of any kind
   nets rerouted      23      20 touched nets with wires and 3 held nets
   =================  ======  ===============================================

Antenna faults on the fix's wires would be fixed by a change of layer of
those wires alone, since no diode may be added. The fix's own route had
none.
