.. ------------------------------------------------------------------
.. interface.rst   ports, formats and registers of Pastorale-HBS
.. ------------------------------------------------------------------

=====================================
Pastorale-HBS interface specification
=====================================

1 Ports
=======

The top level (``hbs_top``) has the ports below. Every port named ``job_``
or ``end_`` is timed on ``clk``, every port named ``reg_`` on ``host_clk``.
Outputs are driven from flip-flops.

.. table:: Top-level ports

   =====================  =====  ======  ========  ==========================================
   Port                   Dir    Width   Clock     Function
   =====================  =====  ======  ========  ==========================================
   clk                    in     1                 core clock, 136 MHz
   rst_n                  in     1                 core reset, active low
   host_clk               in     1                 register port clock, 50 MHz
   host_rst_n             in     1                 register port reset, active low
   job_valid              in     1       clk       descriptor beat valid
   job_last               in     1       clk       last beat of a descriptor
   job_data               in     64      clk       descriptor beat
   job_ready              out    1       clk       intake takes the beat
   end_valid              out    1       clk       chain-end beat valid
   end_last               out    1       clk       last beat of a job
   end_data               out    64      clk       chain-end beat
   end_ready              in     1       clk       tree-hash unit takes the beat
   reg_req                in     1       host_clk  register request
   reg_write              in     1       host_clk  1 for a write, 0 for a read
   reg_addr               in     8       host_clk  byte address, bits 1:0 ignored
   reg_wdata              in     32      host_clk  write data
   reg_ack                out    1       host_clk  access complete, one cycle
   reg_rdata              out    32      host_clk  read data, valid with reg_ack
   test_mode              in     1                 test mode, 0 in function
   scan_en                in     1                 scan shift enable, 0 in function
   scan_in                in     88                scan chain inputs
   scan_out               out    88                scan chain outputs
   =====================  =====  ======  ========  ==========================================

Both streams transfer a beat in each ``clk`` cycle in which valid and ready
are both high. A source holds valid, last and data stable from the cycle it
raises valid until the beat is transferred. Ready may change at any time and
never depends on valid in the same cycle.

2 Byte and word order
=====================

A 32-byte value V (a seed, a digest, a chain value) is carried as 256 bits
with byte 0 in bits 255:248. On a 64-bit stream it takes four beats, bytes 0
to 7 first, with the lower-numbered byte in the higher bits. SHA-256 words
are big-endian, so word 0 of V is bits 255:224.

3 Job stream
============

3.1 Descriptor
--------------

A descriptor is a sequence of beats ending with ``job_last``. Beats 0 to 2
form the header and give the operation and the address template.

.. table:: Descriptor header

   =====  ======  ===============  ============================================
   Beat   Bits    Field            Meaning
   =====  ======  ===============  ============================================
   0      63:62   op               0 key generation, 1 signing, 2 verification
   0      61:48   reserved         written as 0, ignored
   0      47:32   job_id           echoed in the header of the job's output
   0      31:0    layer            ADRS layer address
   1      63:0    tree             ADRS tree address
   2      63:32   ots              ADRS OTS address
   2      31:0    reserved         written as 0, ignored
   =====  ======  ===============  ============================================

The beats after the header depend on the operation.

.. table:: Descriptor body

   ===============  ==========  ==========  ==========  ====================
   Operation        Beats 3-6   Beats 7-10  Beats 11-   Length in beats
   ===============  ==========  ==========  ==========  ====================
   key generation   PUB_SEED    SK_SEED                 11
   signing          PUB_SEED    SK_SEED     digest      15
   verification     PUB_SEED    digest      signature   279
   ===============  ==========  ==========  ==========  ====================

The digest is the 32-byte message digest that selects the chain lengths.
The signature is the 67 chain values of a WOTS+ signature, chain 0 first,
four beats each.

3.2 Acceptance
--------------

The engine holds two contexts. ``job_ready`` is high at the first beat of a
descriptor only when a context is free and bit 0 of CONTROL was 0 in the
cycle before, so a write of bit 0 acts on first beats from the second
cycle after the cycle in which the core performs it (section 5.1). Within a
descriptor it falls only ahead of a beat that closes a 32-byte store row
(beats 6 and 10 of key generation and signing, beats 6, 14, 18 and so on
to 278 of verification) while the row before it still waits for the
context store, and it stays low until the store takes that row. The store
serves the builder's reads and the lanes' results before the intake, so
this can last more than one cycle. After the last beat of a descriptor
``job_ready`` is low for at least three cycles, while the intake settles
the context, and stays low until the store has taken the descriptor's
last row. After the ``job_last`` beat of a malformed descriptor it is low
for one cycle. A context is freed in the cycle after the last beat of its
job's output has been transferred. ``job_ready`` is low while ``rst_n`` is
low and until the core has left reset (section 6).

3.3 Malformed descriptors
-------------------------

A descriptor is malformed when its op is 3, when ``job_last`` comes before
its last beat, or when its last beat arrives without ``job_last``. The
intake takes every beat up to and including the next ``job_last``, produces
no output for the descriptor, frees its context, adds one to JOBS_DROPPED
and sets STATUS.dropped. The next descriptor starts at the beat after that
``job_last``.

4 Chain-end stream
==================

Each job leaves as one header beat followed by its 67 chain ends, four beats
each, chain 0 first. The header beat can leave at any time after the
descriptor's last beat, so its timing against the chain computation is
free. ``end_last`` is high on the 269th beat. Jobs leave in
the order their descriptors were accepted, and the beats of two jobs never
interleave.

.. table:: Output header beat

   ======  ==========  ==================================================
   Bits    Field       Meaning
   ======  ==========  ==================================================
   63:62   op          the descriptor's op
   61:48   reserved    0
   47:32   job_id      the descriptor's job_id
   31:0    ots         the descriptor's OTS address
   ======  ==========  ==================================================

The chain end of chain i is defined after RFC 8391 (XMSS: eXtended Merkle
Signature Scheme), section 3.1.2 and 3.1.4, with PRF and F of section 5.1.

.. table:: Chain ends by operation

   ===============  ===================  ===========  ==========
   Operation        Start value          First step   Last step
   ===============  ===================  ===========  ==========
   key generation   secret element i     0            14
   signing          secret element i     0            b_i - 1
   verification     signature value i    b_i          14
   ===============  ===================  ===========  ==========

Here b_i is digit i of the digest's base-16 expansion followed by the
three checksum digits. A chain with no step outputs its start value. The
secret element i is PRF(SK_SEED, ADRS) with chain address i, hash address 0
and key-and-mask 0. Step s of chain i computes
F(KEY, x XOR BM) with KEY = PRF(PUB_SEED, ADRS with hash address s and
key-and-mask 0) and BM = PRF(PUB_SEED, ADRS with hash address s and
key-and-mask 1). The ADRS type word is 0.

While ``end_ready`` is low the engine holds its beat and keeps computing.
When every chain of both contexts is finished and the output waits, the
lanes fall idle and no descriptor is accepted until a context is freed.

5 Register port
===============

5.1 Handshake
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds all four until the cycle in which ``reg_ack`` is
high. That cycle completes the access, and for a read ``reg_rdata`` is valid
in it. ``reg_rdata`` is 0 in every other cycle and in the acknowledge cycle
of a write. If ``reg_req`` is still high
in the cycle after ``reg_ack``, a new access starts. Accesses complete in
the order they are made, one at a time.

A host register is answered two ``host_clk`` cycles after the request. The
port takes requests from the cycle that begins at the second rising edge
of ``host_clk`` after ``host_rst_n`` rises, and a request made earlier
counts as made in that cycle. A core register crosses into the core clock
domain and is answered in at most 12 ``host_clk`` cycles while the core is
out of reset, the wait for the previous access to finish its handshake
included.

The core performs a core register access in one ``clk`` cycle, in which a
write takes effect and a read takes the register's value. That cycle lies
between the request and ``reg_ack``, where the phase of the two clocks
puts it.

5.2 Register map
----------------

Addresses that the table does not list read 0, ignore writes and are
acknowledged like a core register. Every core register resets to 0, and
bits that the table does not name read 0. Counters wrap, and every core register
returns to its reset value when the core is reset.

.. table:: Registers

   =======  ============  ======  ======  ====================================================
   Address  Name          Domain  Access  Contents
   =======  ============  ======  ======  ====================================================
   0x00     ID            host    R       0x48425304 (revision 4)
   0x04     HSTATUS       host    R       bit 0: core in reset
   0x10     CONTROL       core    RW      bit 0: hold intake; bit 1: clear counters, reads 0
   0x14     STATUS        core    R/W1C   bits 1:0 contexts busy, a bit for each context,
                                          1 from the cycle after the first beat of its
                                          descriptor up to and including the cycle of its
                                          job's last output beat, so 0 in the cycle in
                                          which the context is freed (section 3.2), or for
                                          a malformed descriptor up to and including the
                                          cycle after its ``job_last`` beat;
                                          bit 2 output active, 1 from the first cycle in
                                          which ``end_valid`` offers a job's header beat to
                                          the cycle in which its last beat is transferred,
                                          both included;
                                          bit 8 dropped (write 1 to clear);
                                          bit 9 waited (write 1 to clear)
   0x18     JOBS_IN       core    R       descriptors accepted, malformed ones included
   0x1C     JOBS_OUT      core    R       jobs whose last output beat has left
   0x20     JOBS_DROPPED  core    R       malformed descriptors
   0x24     COMPRESSIONS  core    R       results returned by the clusters; a malformed
                                          descriptor adds none
   0x28     LAST_CYCLES   core    R       cycles of the last finished job
   0x2C     SCRATCH       core    RW      32 bits, no function
   0x30     LAST_JOB      core    R       bits 15:0 job_id, bits 17:16 op of the last job
                                          counted by JOBS_OUT
   =======  ============  ======  ======  ====================================================

LAST_CYCLES counts from the cycle in which a job's first descriptor beat is
transferred to the cycle in which its last output beat is transferred, both
included. A write of 1 to CONTROL bit 1 clears JOBS_IN, JOBS_OUT,
JOBS_DROPPED, COMPRESSIONS, LAST_CYCLES and LAST_JOB in one cycle. Writes
to read-only registers are ignored.

ID reads 0x484253 in bits 31:8 in every revision and the design's
revision in bits 7:0. A higher revision keeps every register of the lower
ones. The revisions are listed below.

.. table:: ID revisions

   ========  ==========  ===============  ==========================================
   Revision  ID          Releases         Register map
   ========  ==========  ===============  ==========================================
   1         0x48425301  1.0 and 1.0.1    without LAST_JOB, address 0x30 reads 0
                                          like every address that the table does
                                          not list
   2         0x48425302  1.1              LAST_JOB at 0x30, STATUS bit 9 reads 0
   3         0x48425303  2.0              the same as revision 2
   4         0x48425304  2.1              the table above, STATUS bit 9 waited
   ========  ==========  ===============  ==========================================

Revision 3 changes no register. It tells the 2.0 layout apart from 1.1,
for example where a later fix of one of them is known by its revision.
Software that uses LAST_JOB checks for revision 2 or higher, and software
that uses STATUS bit 9 checks for revision 4 or higher.

STATUS bit 9 (waited) is set at the end of every ``clk`` cycle in which
``job_valid`` is 1 and ``job_ready`` is 0, that is in every cycle in which
a beat is offered and not taken. It shows software that the engine has
held the job stream off, whether because both contexts were busy, CONTROL
bit 0 held the intake, a store row was still waiting, or the cycles after
a descriptor's last beat had not passed (section 3.2). A key store that
offers the next descriptor's first beat right after the last beat of one
therefore sets it in normal streaming. A
write of 1 to bit 9 clears it in the cycle in which the core performs the
write (section 5.1), and a beat that waits in that cycle leaves it set.
Writes of 0 leave it as it is, and bits 8 and 9 clear independently.
CONTROL bit 1 does not clear it. It reads 0 after a core reset. In the
first ``clk`` cycle after the core leaves reset ``job_ready`` is still
low, so a ``job_valid`` held high across a core reset sets it at the end
of that cycle. A host reset leaves it as it is.

LAST_JOB holds the op and job_id of the last job that JOBS_OUT counted
since the core's reset or the last clear, as they stand in the job's
header beat. A malformed descriptor produces no output and never changes
it. JOBS_OUT, LAST_CYCLES and LAST_JOB change together, at the end of the
second ``clk`` cycle after the cycle in which the job's last output beat
is transferred. This is the cycle in which JOBS_OUT counts the job. A core
access performed in that cycle reads the old values of all three, and one
performed later reads the new values. The cycle in which the core
performs an access is defined in section 5.1. Jobs end at least 269
cycles apart (section 4), so every job is counted before the next one
ends.

JOBS_IN counts a descriptor at the end of the second ``clk`` cycle after
the cycle in which its first beat is transferred. JOBS_DROPPED counts a
malformed descriptor, and STATUS.dropped is set for it, at the end of the
second cycle after the cycle of its ``job_last`` beat. COMPRESSIONS counts
results in cycles that the ports do not show.

LAST_JOB reads 0 after a reset or a clear, which is also the value of a
key generation with job_id 0, so it names a job only while JOBS_OUT is
not 0. Because each register is read by an access of its own, LAST_CYCLES
and LAST_JOB name the same job only when no job was counted between the
two reads. Reading JOBS_OUT before and after them, and taking the pair
only when both JOBS_OUT values are equal, gives a consistent pair.

6 Resets
========

6.1 Core reset
--------------

``rst_n`` asserts asynchronously and is released through a two-flop
synchronizer in the top and in each cluster. While it is low, and for two
``clk`` cycles after it rises, ``job_ready`` and ``end_valid`` are low, all
jobs in flight are dropped and both contexts are freed. The key store and
the tree-hash unit share ``rst_n``, so a partial descriptor and a partial
output are dropped on both sides. The core leaves reset when its
synchronizer releases, two ``clk`` cycles after ``rst_n`` rises, and every
time below that counts from a reset's end counts from that release. The
register port keeps running. HSTATUS
bit 0 reads 1 from at most two ``host_clk`` cycles after ``rst_n`` falls to
at most three ``host_clk`` cycles after the core leaves reset.

A core register access that meets a core reset is held. Its ``reg_ack``
stays low until the core has left reset and has performed the access, so a
write made during a core reset lands in the reset register file afterwards.
Host registers are answered during a core reset as usual. An access that
the core performed just before ``rst_n`` fell can still be acknowledged in
the first two ``host_clk`` cycles of the reset, and its write is then
cleared by the reset. If the acknowledge had not yet reached the host, the
core performs the access again after the reset. The register then holds
its reset value in the first outcome and the written value in the second.

6.2 Host reset
--------------

``host_rst_n`` asserts asynchronously and is released through a two-flop
synchronizer in the register port. While it is low, ``reg_ack`` is low and
``reg_rdata`` is 0, and the core keeps running. An access whose request has
already reached the core is finished there with its address and data
unchanged, because the crossing's address, data and write flag are held in
flip-flops without reset. A new access is taken after the reset only once the
core has finished the old one.

6.3 Minimum lengths
-------------------

Both clocks run during a reset. The lengths below cover the synchronizers
and the handshake between the clocks.

.. table:: Minimum reset lengths

   ============  =====================================================
   Reset         Minimum low time
   ============  =====================================================
   rst_n         4 ``clk`` cycles and 3 ``host_clk`` cycles (60 ns)
   host_rst_n    4 ``host_clk`` cycles (80 ns)
   ============  =====================================================

7 Test ports
============

``test_mode`` and ``scan_en`` are 0 in function. In shift mode both are 1
and both clocks run at 40 ns. ``test_mode`` bypasses every reset
synchronizer, so ``rst_n`` drives the reset of every core flip-flop and
``host_rst_n`` that of every host flip-flop directly. The 88
chains hold at most 450 flip-flops each and are stitched in the layout.
``scan_out`` reads 0 in the RTL. The stream and register ports are not
used in shift mode, and function mode starts again with both resets
(section 6.3).

8 Cluster interface
===================

Each cluster (``hbs_cluster``) has the ports below. Every input is
registered in the cluster and every output comes from a flip-flop.

.. table:: Cluster ports

   ==================  =====  ======  ============================================
   Port                Dir    Width   Function
   ==================  =====  ======  ============================================
   clk, rst_n          in     1       core clock and reset
   disp_valid          in     1       dispatch beat valid
   disp_tag            in     16      job tag, with beat 0
   disp_data           in     128     dispatch beat
   disp_credit         out    1       one queue slot freed, one cycle
   disp_buffer_credit  out    1       write buffer empty again, one cycle
   ret_valid           out    1       result valid, one cycle
   ret_tag             out    16      result tag
   ret_data            out    256     result, held until the next ret_valid
   ret_credit          in     1       the top has taken a result, one cycle
   test_mode, scan_en  in     1       test controls
   scan_in             in     20      scan chain inputs
   scan_out            out    20      scan chain outputs
   ==================  =====  ======  ============================================

A job is six beats in six consecutive cycles: two beats of start state
(words 0 to 3, then 4 to 7) and four of block (words 0 to 3 first), with the
word of lowest number in bits 127:96. The top starts a job only while it
holds a slot credit and the buffer credit of that cluster. It starts with 42
slot credits and one buffer credit. ``disp_credit`` returns a slot once a
lane has read all six rows of a job, and ``disp_buffer_credit`` returns the
buffer credit once the six beats of the last job are in the queue memory.

The tag has the fields below. A result returns the tag of its job.

.. table:: Job tag

   ======  ============  ========================================================
   Bits    Field         Meaning
   ======  ============  ========================================================
   15      context       0 or 1
   14:12   type          0 KEY, 1 MASK, 2 F1, 3 F2, 4 secret element,
                         5 PUB_SEED midstate, 6 SK_SEED midstate
   11:5    chain         0 to 66
   4:1     hash          hash address of the step
   0       spare         0
   ======  ============  ========================================================

The cluster sends a result only while it holds the return credit, and it
starts with one. The top pulses ``ret_credit`` once it has taken the result
from its return register.

9 Outcomes where requests meet
==============================

The table gives the outcome wherever two requests can meet on one address or
resource.

.. table:: Contention outcomes

   ========================================  ==============================================================
   Case                                      Outcome
   ========================================  ==============================================================
   two contexts in flight                    the older context's jobs take queue credits and builder
                                             streams first; the younger's jobs enter only a queue that
                                             holds fewer than LANES jobs; outputs leave in descriptor order
   second descriptor while both busy         ``job_ready`` stays low until the older job's output ends
   CONTROL bit 0 written to 1 in cycle p     a first beat can still be taken in p + 1; none is taken
   while first beats are offered             from p + 2
   register access during a core reset       host registers answer; core registers wait for the core,
                                             and an access made behind a waiting one waits with it
   core read performed just before a core    ``reg_rdata`` gives either the value before the reset or,
   reset                                     when the access is performed again, the reset value
   write to a counter                        ignored
   CONTROL clear and a counted event in one  the counter reads 0 afterwards
   cycle
   CONTROL clear in the counting cycle of a  JOBS_OUT, LAST_CYCLES and LAST_JOB read 0 afterwards,
   job (section 5.2)                         and the job is not counted
   CONTROL clear in the cycle of a job's     the clear comes first: the three read 0 until the
   last output beat or in the cycle after    counting cycle and the job from the cycle after it
                                             (JOBS_OUT 1)
   CONTROL clear while a job runs            LAST_CYCLES still counts the job from its first
                                             descriptor beat
   read of JOBS_OUT, LAST_CYCLES or          the value from before the job
   LAST_JOB in the counting cycle of a job
   STATUS.dropped cleared by a write in the  STATUS.dropped stays set
   cycle a descriptor is dropped
   beat offered while ``job_ready`` is low   STATUS.waited is set at the end of the cycle, whatever
                                             holds the beat off
   STATUS.waited cleared by a write in a     STATUS.waited stays set
   cycle in which a beat waits
   CONTROL clear while STATUS.waited is set  STATUS.waited stays set
   core reset while STATUS.waited is set     STATUS.waited reads 0 afterwards, and is set again in the
                                             first cycle after the reset if ``job_valid`` is high then
   ``end_ready`` held low                    the output beat is held; chains keep running; no result
                                             is lost
   full queues                               every result has its own store row, so results return
                                             and queues drain
   malformed or truncated descriptor         section 3.3
   core reset during a descriptor            the partial descriptor is dropped
   core reset during the output              the partial output is dropped; the neighbour drops it too
   ========================================  ==============================================================
