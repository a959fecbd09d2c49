diff --git a/tb/hbs_tb.sv b/tb/hbs_tb.sv
index 15dbb70..871397d 100644
--- a/tb/hbs_tb.sv
+++ b/tb/hbs_tb.sv
@@ -240,6 +240,191 @@ module hbs_tb;
     return jobs[0].copy(name, job_id);
   endfunction
 
+  // ----------------------------------------------------------------
+  // STATUS.waited seen from the ports
+  // ----------------------------------------------------------------
+
+  // A cycle waits when the core is out of reset, job_valid is high and
+  // job_ready is low. The core performs an access in a clk cycle between
+  // the request and the acknowledge that the ports do not show, so the
+  // bench keeps the recent cycles and allows every value that some cycle
+  // of the window gives. A read in cycle c sees the waits from the last
+  // clear's cycle, which itself counts, to cycle c - 1.
+  localparam int WAIT_HISTORY = 16384;
+
+  longint history_cycle        [WAIT_HISTORY];
+  longint history_waited       [WAIT_HISTORY];
+  longint history_epoch        [WAIT_HISTORY];
+  longint history_epoch_waited [WAIT_HISTORY];
+
+  longint waited_cycles = 0;
+  longint recorded_to   = -1;
+  longint epoch_start   = -1;
+  longint epoch_waited  = 0;
+
+  // The last clear that surely took effect and the last one that may have.
+  // A clear cut off by a host reset stays open until the next core access
+  // completes, since the core finishes it before taking a new one.
+  longint clear_from        = -1;
+  longint clear_from_waited = 0;
+  longint clear_to          = -1;
+  longint clear_to_waited   = 0;
+  bit     clear_open        = 1'b0;
+
+  initial
+    foreach (history_cycle[k])
+      history_cycle[k] = -1;
+
+  // Called once per cycle from the falling edge, after job_valid is driven.
+  // The synchronizer releases at the second edge, so the cycle that follows
+  // it is the first whose wait the flag can take.
+  function automatic void record_waited(bit waits);
+    int slot;
+    bit active;
+    active = rst_n === 1'b1 && core_edges >= 2;
+    if (active && (core_edges == 2 || epoch_start < 0)) begin
+      epoch_start = cycle;
+      epoch_waited = waited_cycles;
+    end
+    slot = int'(cycle % WAIT_HISTORY);
+    history_cycle[slot] = cycle;
+    history_waited[slot] = waited_cycles;
+    history_epoch[slot] = active ? epoch_start : -1;
+    history_epoch_waited[slot] = epoch_waited;
+    recorded_to = cycle;
+    if (active && waits)
+      waited_cycles++;
+  endfunction
+
+  // Waited cycles before cycle at
+  function automatic longint waited_before(longint at);
+    int slot;
+    if (at == recorded_to + 1)
+      return waited_cycles;
+    if (at < 0 || at > recorded_to || recorded_to - at >= WAIT_HISTORY) begin
+      fail($sformatf("STATUS.waited: clk cycle %0d is outside the bench's history", at));
+      return 0;
+    end
+    slot = int'(at % WAIT_HISTORY);
+    if (history_cycle[slot] != at)
+      fail($sformatf("STATUS.waited: clk cycle %0d was not recorded", at));
+    return history_waited[slot];
+  endfunction
+
+  function automatic void record_clear(longint from, longint to, bit sure);
+    if (sure) begin
+      clear_from = from;
+      clear_from_waited = waited_before(from);
+    end
+    clear_to = to;
+    clear_to_waited = waited_before(to);
+    clear_open = 1'b0;
+  endfunction
+
+  function automatic void open_clear(longint from);
+    clear_to = from;
+    clear_open = 1'b1;
+  endfunction
+
+  function automatic void close_clear(longint to);
+    if (!clear_open)
+      return;
+    clear_to = to;
+    clear_to_waited = waited_before(to);
+    clear_open = 1'b0;
+  endfunction
+
+  // Values of bit 9 that a STATUS read may give, taken once as the read
+  // completes. The earliest clear gives the highest value and the latest
+  // clear the lowest, so both bounds of each possible access cycle are taken.
+  function automatic void waited_allowed(hbs_access access);
+    bit     may_be_zero;
+    bit     may_be_one;
+    longint last;
+    longint epoch;
+    longint at_read;
+    longint from_waited;
+    longint to;
+    longint to_waited;
+    int     slot;
+    bit     active;
+    may_be_zero = 1'b0;
+    may_be_one = 1'b0;
+    active = 1'b0;
+    last = access.ack_core_cycle < recorded_to ? access.ack_core_cycle : recorded_to;
+    for (longint at = access.start_core_cycle; at <= last; at++) begin
+      slot = int'(at % WAIT_HISTORY);
+      if (recorded_to - at >= WAIT_HISTORY || history_cycle[slot] != at) begin
+        fail($sformatf("STATUS.waited: clk cycle %0d of a STATUS read is outside the bench's history", at));
+        break;
+      end
+      epoch = history_epoch[slot];
+      if (epoch < 0)
+        continue;
+      active = 1'b1;
+      at_read = history_waited[slot];
+
+      from_waited = clear_from >= epoch ? clear_from_waited : history_epoch_waited[slot];
+      if (clear_open || clear_to >= at) begin
+        to = at - 1;
+        to_waited = to >= epoch ? waited_before(to) : history_epoch_waited[slot];
+      end else begin
+        to = clear_to;
+        to_waited = to >= epoch ? clear_to_waited : history_epoch_waited[slot];
+      end
+
+      if (at_read > from_waited)
+        may_be_one = 1'b1;
+      if (at_read == to_waited)
+        may_be_zero = 1'b1;
+    end
+    if (!active)
+      fail($sformatf("STATUS read from clk cycle %0d to %0d with the core never out of reset",
+                     access.start_core_cycle, access.ack_core_cycle));
+    access.waited_may_be_zero = may_be_zero;
+    access.waited_may_be_one = may_be_one;
+  endfunction
+
+  function automatic string waited_text(logic [31:0] low, bit may_be_zero, bit may_be_one);
+    if (may_be_zero && may_be_one)
+      return $sformatf("%h or %h", low, low | STATUS_WAITED);
+    return $sformatf("%h", may_be_one ? low | STATUS_WAITED : low);
+  endfunction
+
+  function automatic string waited_bit_text(hbs_access access);
+    if (access.waited_may_be_zero && access.waited_may_be_one)
+      return "0 or 1";
+    return access.waited_may_be_one ? "1" : "0";
+  endfunction
+
+  function automatic void check_status_read(hbs_access access);
+    logic [31:0] mask;
+    logic [31:0] low;
+    logic [31:0] seen;
+    bit          as_allowed;
+    waited_allowed(access);
+    if (access.status_what == "")
+      return;
+    mask = access.status_mask & ~STATUS_WAITED;
+    low = access.status_expected & mask;
+    seen = access.read_data & (mask | STATUS_WAITED);
+    as_allowed = (access.waited_may_be_zero && seen === low) || (access.waited_may_be_one && seen === (low | STATUS_WAITED));
+    if (access.waited_needed >= 0 && (access.waited_may_be_one != (access.waited_needed == 1) ||
+                                      access.waited_may_be_zero != (access.waited_needed == 0)))
+      fail($sformatf("%s: the bench's model allows STATUS %s, the test needs bit 9 at %0d", access.status_what,
+                     waited_text(access.read_data & ~STATUS_WAITED, access.waited_may_be_zero, access.waited_may_be_one),
+                     access.waited_needed));
+    else if (!as_allowed && mask == ~STATUS_WAITED)
+      fail($sformatf("%s: register %02h reads %h, expected %s", access.status_what, access.address, access.read_data,
+                     waited_text(low, access.waited_may_be_zero, access.waited_may_be_one)));
+    else if (!as_allowed && mask != '0)
+      fail($sformatf("%s: STATUS reads %h, expected %s in bits %h", access.status_what, access.read_data,
+                     waited_text(low, access.waited_may_be_zero, access.waited_may_be_one), mask | STATUS_WAITED));
+    else if (!as_allowed)
+      fail($sformatf("%s: STATUS reads %h, expected bit 9 at %s", access.status_what, access.read_data,
+                     waited_bit_text(access)));
+  endfunction
+
   // ----------------------------------------------------------------
   // Core clock side: job stream, end stream and their rules
   // ----------------------------------------------------------------
@@ -253,6 +438,13 @@ module hbs_tb;
   hbs_job      wait_job       = null;
   int          wait_beat      = 0;
 
+  // Beats are offered whatever job_ready shows, only with job_ready high,
+  // or so for every beat but a descriptor's first. With offer_in_reset a
+  // first beat is offered during a core reset too.
+  typedef enum int {OFFER_ANY, OFFER_ON_READY, OFFER_BODY_ON_READY} offer_mode_t;
+  offer_mode_t offer_mode     = OFFER_ANY;
+  bit          offer_in_reset = 1'b0;
+
   hbs_job      out_queue[$];
   int          contexts_held  = 0;
   bit          intake_hold    = 1'b0;
@@ -295,6 +487,14 @@ module hbs_tb;
     end
   endfunction
 
+  function automatic bit offer_allowed(logic ready);
+    case (offer_mode)
+      OFFER_ON_READY:      return ready === 1'b1;
+      OFFER_BODY_ON_READY: return ready === 1'b1 || job_beat == 0;
+      default:             return 1'b1;
+    endcase
+  endfunction
+
   function automatic void clock_step();
     logic        ready;
     logic        valid;
@@ -320,14 +520,14 @@ module hbs_tb;
     end
 
     // job beat offer
-    if (!job_offer && rst_n === 1'b1) begin
+    if (!job_offer && (rst_n === 1'b1 || offer_in_reset)) begin
       sending = job_current != null;
       if (!sending && job_queue.size() > 0) begin
         job_current = job_queue.pop_front();
         job_beat = 0;
         sending = 1'b1;
       end
-      if (sending && $urandom_range(99) >= job_idle_pct)
+      if (sending && $urandom_range(99) >= job_idle_pct && offer_allowed(ready))
         job_offer = 1'b1;
     end
     job_valid = job_offer;
@@ -338,6 +538,7 @@ module hbs_tb;
       job_last = 1'($urandom);
       job_data = {$urandom, $urandom};
     end
+    record_waited(job_valid === 1'b1 && ready !== 1'b1);
 
     // job_ready within a descriptor
     if (job_current != null && job_beat > 0 && !quiet && ready !== 1'b1) begin
@@ -551,9 +752,18 @@ module hbs_tb;
                        access.address, access.core_latency, CORE_LATENCY_MAX));
       if (access.in_core_reset && (core_out_time < core_fall_time || access.ack_time <= core_out_time))
         fail($sformatf("core register %02h acknowledged before the core left reset", access.address));
+      if (!access.write && access.address[7:2] == ADDR_STATUS[7:2])
+        check_status_read(access);
+      close_clear(access.ack_core_cycle);
+      if (clears_waited(access))
+        record_clear(access.start_core_cycle, access.ack_core_cycle, 1'b1);
     end
   endfunction
 
+  function automatic bit clears_waited(hbs_access access);
+    return access.write && access.address[7:2] == ADDR_STATUS[7:2] && access.write_data[9];
+  endfunction
+
   // HSTATUS bit 0 must read 1 from two host cycles after rst_n falls to the
   // core leaving reset, and 0 from three host cycles after that.
   function automatic void check_hstatus(hbs_access access);
@@ -652,7 +862,8 @@ module hbs_tb;
     out_queue.delete();
     job_current = null;
     job_offer = 1'b0;
-    job_valid = 1'b0;
+    if (!offer_in_reset)
+      job_valid = 1'b0;
     end_waiting = 1'b0;
     contexts_held = 0;
     intake_hold = 1'b0;
@@ -673,8 +884,11 @@ module hbs_tb;
     host_rst_n = 1'b0;
     host_edges = 0;
     host_acted = 1'b1;
-    if (access_current != null && !access_current.done)
+    if (access_current != null && !access_current.done) begin
       access_current.aborted = 1'b1;
+      if (clears_waited(access_current))
+        open_clear(access_current.start_core_cycle);
+    end
     foreach (access_queue[k])
       access_queue[k].aborted = 1'b1;
     access_queue.delete();
@@ -810,8 +1024,31 @@ module hbs_tb;
     wait_cycles(4);
   endtask
 
+  // STATUS bit 9 is expected as the bench's model of STATUS.waited allows it.
+  function automatic hbs_access queue_status(string what, logic [31:0] expected = '0, logic [31:0] mask = '1,
+                                             int needed = -1);
+    hbs_access access;
+    access = queue_access(1'b0, ADDR_STATUS, 32'd0);
+    access.status_what = what;
+    access.status_expected = expected;
+    access.status_mask = mask;
+    access.waited_needed = needed;
+    return access;
+  endfunction
+
+  task automatic wait_status(hbs_access access);
+    wait_access(access);
+    if (!access.done)
+      fail($sformatf("%s: STATUS read not completed", access.status_what));
+  endtask
+
   task automatic expect_status(logic [31:0] expected, string what);
-    expect_register(ADDR_STATUS, expected, {what, ", STATUS"});
+    wait_status(queue_status({what, ", STATUS"}, expected));
+  endtask
+
+  // The test's own value of bit 9, with the bits of mask
+  task automatic expect_waited(bit value, string what, logic [31:0] mask = '0, logic [31:0] others = '0);
+    wait_status(queue_status(what, others, mask, int'(value)));
   endtask
 
   // ----------------------------------------------------------------
@@ -840,7 +1077,7 @@ module hbs_tb;
 
   task automatic expect_reset_values(string what);
     expect_register(ADDR_CONTROL,      32'd0, {what, ", CONTROL"});
-    expect_register(ADDR_STATUS,       32'd0, {what, ", STATUS"});
+    expect_status(32'd0, what);
     expect_register(ADDR_JOBS_IN,      32'd0, {what, ", JOBS_IN"});
     expect_register(ADDR_JOBS_OUT,     32'd0, {what, ", JOBS_OUT"});
     expect_register(ADDR_JOBS_DROPPED, 32'd0, {what, ", JOBS_DROPPED"});
@@ -1028,6 +1265,8 @@ module hbs_tb;
   task automatic test_intake_wait();
     hbs_job first;
     hbs_job second;
+    longint taken;
+    longint waited_from;
     if (count_in != 0)
       fail("intake_wait must be the first test of its run");
     job_idle_pct  = 0;
@@ -1036,12 +1275,25 @@ module hbs_tb;
     second = load_job("verify_zero", 'h7102);
     submit(first);
     wait_accepted(first);
-    wait_cycles(1050);
+    taken = cycle;
+
+    // STATUS.waited cleared, so that the second descriptor's waits ahead
+    // of its store rows are the only ones to set it
+    write_register(ADDR_STATUS, STATUS_WAITED);
+    expect_waited(1'b0, "before the second descriptor");
+    waited_from = waited_cycles;
+    while (cycle < taken + 1050)
+      @(negedge clk);
+
     submit(second);
     wait_accepted(second);
     if (second.ready_waits != INTAKE_WAITS || second.ready_low_cycles != INTAKE_LOW_CYCLES)
       fail($sformatf("%s: job_ready fell %0d times for %0d cycles within the descriptor, release 1.0.1 waits %0d times for %0d cycles",
                      second.name, second.ready_waits, second.ready_low_cycles, INTAKE_WAITS, INTAKE_LOW_CYCLES));
+    if (waited_cycles - waited_from != second.ready_low_cycles)
+      fail($sformatf("%s: %0d cycles waited since the clear, %0d of them within the descriptor",
+                     second.name, waited_cycles - waited_from, second.ready_low_cycles));
+    expect_waited(1'b1, "after waits ahead of store rows");
     finish_and_check(first);
     finish_and_check(second);
     wait_idle();
@@ -1419,6 +1671,7 @@ module hbs_tb;
     hbs_job      first;
     hbs_job      second;
     hbs_job      third;
+    hbs_access   status;
     logic [31:0] data;
 
     first  = load_job("verify_zero", 'h8101);
@@ -1434,9 +1687,11 @@ module hbs_tb;
     wait_cycles(20000);
     if (third.started)
       fail("third descriptor taken while both jobs wait for output");
-    read_register(ADDR_STATUS, data);
+    status = queue_status("with both jobs waiting for output", '0, '0);
+    wait_status(status);
+    data = status.read_data & ~STATUS_WAITED;
     if (data[1:0] !== 2'b11 || data[31:3] !== '0)
-      fail($sformatf("STATUS reads %h with both jobs waiting for output, expected both contexts busy", data));
+      fail($sformatf("STATUS reads %h with both jobs waiting for output, expected both contexts busy", status.read_data));
 
     // long stalls inside the first output
     end_ready_pct = 30;
@@ -1444,9 +1699,7 @@ module hbs_tb;
     while (first.out_index < 100) @(negedge clk);
     end_hold = 1'b1;
     wait_cycles(3000);
-    read_register(ADDR_STATUS, data);
-    if (data !== 32'h0000_0007)
-      fail($sformatf("STATUS reads %h with the output stalled mid-job and both contexts busy, expected 00000007", data));
+    expect_status(32'h0000_0007, "with the output stalled mid-job and both contexts busy");
     end_hold = 1'b0;
 
     // random bursts for the rest
@@ -1496,7 +1749,6 @@ module hbs_tb;
     hbs_job      good;
     hbs_job      keygen;
     hbs_job      job;
-    logic [31:0] data;
 
     // model case: op 3, short and long, each before a key generation
     jobs = load_case("malformed");
@@ -1562,9 +1814,7 @@ module hbs_tb;
     wait (drop_checks_open == 0);
     expect_counters("after the bench variants");
     expect_compressions("after the bench variants");
-    read_register(ADDR_STATUS, data);
-    if (data !== 32'h0000_0100)
-      fail($sformatf("STATUS reads %h after the bench variants, expected 00000100", data));
+    expect_status(32'h0000_0100, "after the bench variants");
   endtask
 
   // ----------------------------------------------------------------
@@ -1637,9 +1887,11 @@ module hbs_tb;
     wait_accepted(job, 2000);
     expect_register(ADDR_JOBS_IN, 32'd1, "JOBS_IN with one job in flight");
     expect_register(ADDR_JOBS_OUT, 32'd0, "JOBS_OUT with one job in flight");
-    read_register(ADDR_STATUS, data);
+    read = queue_status("with one job computing", '0, '0);
+    wait_status(read);
+    data = read.read_data & ~STATUS_WAITED;
     if (data[31:3] !== '0 || data[8] !== 1'b0 || !(data[1:0] == 2'b01 || data[1:0] == 2'b10))
-      fail($sformatf("STATUS reads %h with one job computing, expected one context busy", data));
+      fail($sformatf("STATUS reads %h with one job computing, expected one context busy", read.read_data));
 
     // back-to-back burst of every register
     for (int k = 0; k < 24; k++) begin
@@ -1770,7 +2022,7 @@ module hbs_tb;
                        behind[k].address));
     end
     expect_register(ADDR_SCRATCH, 32'h0BAD_F00D, "write made during a core reset");
-    expect_register(ADDR_STATUS, 32'd0, "STATUS after a core reset");
+    expect_status(32'd0, "after a core reset");
     expect_counters("after a core reset");
     expect_compressions("after a core reset");
     repeat (4) @(negedge host_clk);
@@ -1825,7 +2077,7 @@ module hbs_tb;
       job_id = 16'h7C00 + 16'(counting_count);
       if (counting_count % 2 == 0)
         job_id = ~job_id;
-      job = counting_base.copy($sformatf("verify_zero.%0d", counting_count), int'(job_id));
+      job = counting_base.copy($sformatf("%s.%0d", counting_base.name, counting_count), int'(job_id));
       submit(job);
       counting_jobs.push_back(job);
     end
@@ -2139,6 +2391,250 @@ module hbs_tb;
     expect_counters("after the resets around a LAST_JOB read");
   endtask
 
+  // ----------------------------------------------------------------
+  // Test: STATUS.waited
+  // ----------------------------------------------------------------
+
+  hbs_job waited_base;
+
+  function automatic hbs_job waited_job(int number);
+    return waited_base.copy($sformatf("%s.w%0d", waited_base.name, number), 'h7D00 + number);
+  endfunction
+
+  // Holds the intake and offers a descriptor that waits at its first beat
+  task automatic wait_under_hold(hbs_job job);
+    write_register(ADDR_CONTROL, 32'h0000_0001);
+    intake_hold = 1'b1;
+    submit(job);
+    wait_cycles(30);
+  endtask
+
+  task automatic release_hold();
+    intake_hold = 1'b0;
+    write_register(ADDR_CONTROL, 32'd0);
+  endtask
+
+  // Places a clear of bit 9 so that the older job's released last beat
+  // frees a context and the waiting descriptor's first beat is taken
+  // taken_after cycles after the clear's access cycle.
+  task automatic placed_clear(hbs_job older, hbs_job waiting, longint ready_offset, int taken_after,
+                              output bit reached);
+    hbs_access access;
+    longint    clear_cycle;
+    counting_jobs.push_back(older);
+    held_job(older);
+    reached = 1'b0;
+    if (older == null)
+      return;
+    access = new(1'b1, ADDR_STATUS, STATUS_WAITED);
+    aligned(older, access, access_delay + taken_after - ready_offset, reached);
+    if (!reached)
+      return;
+    clear_cycle = access.start_core_cycle + access_delay;
+    wait_accepted(waiting, 2000);
+    if (!waiting.started || waiting.first_cycle != clear_cycle + taken_after) begin
+      fail($sformatf("%s: alignment not reached, first beat taken in cycle %0d, planned %0d",
+                     waiting.name, waiting.first_cycle, clear_cycle + taken_after));
+      reached = 1'b0;
+      return;
+    end
+    record_clear(clear_cycle, clear_cycle, 1'b1);
+  endtask
+
+  task automatic test_waited();
+    hbs_job    jobs[$];
+    hbs_job    job;
+    hbs_job    bad;
+    hbs_access status;
+    longint    ready_offset;
+    longint    from;
+    bit        reached;
+
+    waited_base = load_job("tb_turnaround_sign");
+    job_idle_pct = 0;
+    end_ready_pct = 100;
+
+    // access cycle from the locked phase, unless the counting test measured it
+    if (access_delay < 0) begin
+      counting_base = waited_base;
+      last_hold = 1'b1;
+      top_up_counting();
+      find_access_delay();
+      last_hold = 1'b0;
+      while (counting_jobs.size() > 0)
+        finish_and_check(counting_jobs.pop_front());
+      wait_idle();
+      if (access_delay < 0)
+        return;
+    end
+
+    write_register(ADDR_STATUS, STATUS_WAITED);
+    expect_waited(1'b0, "after a clear on the idle engine");
+
+    // no wait while every beat is offered with job_ready high
+    offer_mode = OFFER_ON_READY;
+    job_idle_pct = 30;
+    end_ready_pct = 50;
+    from = waited_cycles;
+    for (int k = 0; k < 3; k++) begin
+      jobs.push_back(waited_job(k));
+      submit(jobs[k]);
+    end
+    while (!jobs[2].finished) begin
+      expect_waited(1'b0, "with every beat offered while job_ready is high");
+      wait_cycles($urandom_range(300, 50));
+    end
+    finish_and_check(jobs[2]);
+    wait_idle();
+    if (waited_cycles != from)
+      fail($sformatf("%0d beats waited with every beat offered while job_ready is high", waited_cycles - from));
+    expect_waited(1'b0, "after three jobs with every beat taken when offered");
+
+    // a wait at the first beat with both contexts busy
+    job_idle_pct = 0;
+    end_ready_pct = 100;
+    last_hold = 1'b1;
+    jobs.delete();
+    for (int k = 0; k < 5; k++)
+      jobs.push_back(waited_job(3 + k));
+    submit(jobs[0]);
+    submit(jobs[1]);
+    wait_accepted(jobs[1]);
+    expect_waited(1'b0, "with two descriptors taken at once");
+    offer_mode = OFFER_BODY_ON_READY;
+    submit(jobs[2]);
+    wait_cycles(20);
+    expect_waited(1'b1, "after a wait at the first beat with both contexts busy");
+
+    // job_ready's rise after the last beat that frees a context
+    counting_jobs.push_back(jobs[0]);
+    held_job(job);
+    if (job == null)
+      return;
+    last_release = cycle + 4;
+    wait_finished(job, 1000);
+    wait_accepted(jobs[2], 1000);
+    last_release = -1;
+    ready_offset = jobs[2].first_cycle - job.last_out_cycle;
+    note($sformatf("first beat taken %0d cycles after the last beat that frees a context", ready_offset));
+
+    // a clear in the last cycle of a wait leaves the flag set, and one in
+    // the cycle after clears it
+    submit(jobs[3]);
+    placed_clear(jobs[1], jobs[3], ready_offset, 1, reached);
+    if (!reached)
+      return;
+    expect_waited(1'b1, "after a clear in the last cycle of a wait");
+    submit(jobs[4]);
+    placed_clear(jobs[2], jobs[4], ready_offset, 0, reached);
+    if (!reached)
+      return;
+    expect_waited(1'b0, "after a clear in the cycle after a wait");
+    last_hold = 1'b0;
+    finish_and_check(jobs[3]);
+    finish_and_check(jobs[4]);
+    wait_idle();
+
+    // a wait under CONTROL hold
+    job = waited_job(8);
+    wait_under_hold(job);
+    expect_waited(1'b1, "after a wait under CONTROL hold");
+    release_hold();
+    finish_and_check(job);
+    wait_idle();
+
+    // writes of 0 and a counter clear leave the flag
+    write_register(ADDR_STATUS, ~STATUS_WAITED);
+    expect_waited(1'b1, "after writing 0 to STATUS bit 9");
+    write_register(ADDR_CONTROL, 32'h0000_0002);
+    count_in = 0;
+    count_out = 0;
+    count_dropped = 0;
+    count_compressions = 0;
+    count_last_cycles = 0;
+    count_last_job = '0;
+    expect_waited(1'b1, "after a counter clear");
+    expect_counters("after a counter clear with STATUS.waited set");
+
+    // bits 8 and 9 clear independently
+    bad = new("single beat op 3, w9");
+    bad.beats.push_back({1'b1, 2'd3, 14'd0, 16'h7D09, 32'd0});
+    submit_malformed(bad);
+    wait_idle();
+    expect_waited(1'b1, "with STATUS.dropped set too", STATUS_DROPPED, STATUS_DROPPED);
+    write_register(ADDR_STATUS, STATUS_DROPPED);
+    expect_waited(1'b1, "after writing 1 to STATUS bit 8 alone", STATUS_DROPPED);
+    bad = new("single beat op 3, w10");
+    bad.beats.push_back({1'b1, 2'd3, 14'd0, 16'h7D0A, 32'd0});
+    submit_malformed(bad);
+    wait_idle();
+    write_register(ADDR_STATUS, STATUS_WAITED);
+    expect_waited(1'b0, "after writing 1 to STATUS bit 9 alone", STATUS_DROPPED, STATUS_DROPPED);
+    write_register(ADDR_STATUS, STATUS_DROPPED);
+    expect_status(32'd0, "after both flags are cleared");
+
+    // core reset during a wait, then no beat offered
+    job = waited_job(11);
+    wait_under_hold(job);
+    expect_waited(1'b1, "before a core reset during a wait");
+    #(phase(clk_period));
+    core_reset_assert();
+    @(negedge host_clk);
+    status = queue_status("first access after a core reset during a wait", '0, '1, 0);
+    #(core_reset_min() + real'($urandom_range(200)));
+    core_reset_release();
+    wait_status(status);
+    if (!status.in_core_reset)
+      fail("STATUS read did not start during the core reset");
+    expect_waited(1'b0, "after a core reset during a wait", '1);
+
+    // core reset with job_valid high across it: the first cycle after the
+    // core leaves reset waits
+    job = waited_job(12);
+    wait_under_hold(job);
+    offer_in_reset = 1'b1;
+    #(phase(clk_period));
+    core_reset_assert();
+    job = waited_job(13);
+    submit(job);
+    @(negedge host_clk);
+    status = queue_status("first access after a core reset with job_valid high", '0, '0);
+    #(core_reset_min() + real'($urandom_range(200)));
+    core_reset_release();
+    wait_status(status);
+    if (!status.in_core_reset)
+      fail("STATUS read did not start during the core reset");
+    offer_in_reset = 1'b0;
+    wait_accepted(job, 2000);
+    note($sformatf("%s: first beat waited %0d cycles after the core left reset", job.name,
+                   job.first_cycle - epoch_start));
+    expect_waited(1'b1, "after a core reset with job_valid high across it");
+    finish_and_check(job);
+    wait_idle();
+
+    // host reset leaves the flag, set and clear, with a read in the first host cycle after it
+    for (int k = 1; k >= 0; k--) begin
+      if (k == 0) begin
+        write_register(ADDR_STATUS, STATUS_WAITED);
+        expect_waited(1'b0, "after a clear before a host reset");
+      end
+      repeat (3) @(negedge host_clk);
+      #(phase(HOST_PERIOD));
+      host_reset_assert();
+      #(host_reset_min() + real'($urandom_range(100)));
+      status = queue_status($sformatf("first access after a host reset with STATUS.waited at %0d", k), '0, '0, k);
+      host_reset_release();
+      wait_status(status);
+      if (status.done && status.start_time - host_rise_time > HOST_PERIOD)
+        fail("STATUS read did not start in the first host cycle after the host reset");
+    end
+
+    offer_mode = OFFER_ANY;
+    expect_counters("after the STATUS.waited test");
+    expect_compressions("after the STATUS.waited test");
+    expect_status(32'd0, "after the STATUS.waited test");
+  endtask
+
   // ----------------------------------------------------------------
   // Test: job cycles across the start stamp's wrap
   // ----------------------------------------------------------------
@@ -2257,6 +2753,7 @@ module hbs_tb;
         "malformed":    test_malformed();
         "registers":    test_registers();
         "counting":     test_counting();
+        "waited":       test_waited();
         "stamp":        test_stamp();
         default:        fail($sformatf("unknown test %s", names[k]));
       endcase
@@ -2268,6 +2765,7 @@ module hbs_tb;
       end_ready_wait();
     note($sformatf("job_ready waits within descriptors: %0d, %0d longer than one cycle, longest %0d cycles (%s)",
                    waits_total, waits_long, wait_longest, wait_longest_at));
+    note($sformatf("beats offered and not taken in %0d cycles", waited_cycles));
     note($sformatf("test %s done at cycle %0d", test_name, cycle));
     if (errors == 0)
       $display("BENCH PASS");
diff --git a/tb/hbs_tb_pkg.sv b/tb/hbs_tb_pkg.sv
index 155ea01..d197432 100644
--- a/tb/hbs_tb_pkg.sv
+++ b/tb/hbs_tb_pkg.sv
@@ -22,9 +22,12 @@ package hbs_tb_pkg;
   localparam logic [7:0] ADDR_SCRATCH      = 8'h2C;
   localparam logic [7:0] ADDR_LAST_JOB     = 8'h30;
 
-  // Revision 3 is release 2.0. Release 1.1 reads 0x48425302 with the
-  // same register map, so only this value tells the two apart.
-  localparam logic [31:0] ID_VALUE         = 32'h48425303;
+  // Revision 4 is release 2.1, the first with STATUS bit 9 (waited).
+  // Release 2.0 reads 0x48425303 and 1.1 reads 0x48425302.
+  localparam logic [31:0] ID_VALUE         = 32'h48425304;
+
+  localparam logic [31:0] STATUS_DROPPED   = 32'h0000_0100;
+  localparam logic [31:0] STATUS_WAITED    = 32'h0000_0200;
 
   localparam int HOST_LATENCY              = 2;
   localparam int CORE_LATENCY_MAX          = 12;
@@ -186,6 +189,17 @@ package hbs_tb_pkg;
     bit          after_host_reset;
     bit          in_core_reset;
 
+    // A STATUS read carries its check, made as the read completes. Bits of
+    // status_mask other than 9 must equal status_expected, and
+    // waited_needed, when 0 or 1, is the only value of bit 9 that the
+    // test and the bench's model may give.
+    string       status_what;
+    logic [31:0] status_expected;
+    logic [31:0] status_mask;
+    int          waited_needed = -1;
+    bit          waited_may_be_zero;
+    bit          waited_may_be_one;
+
     function new(bit write, logic [7:0] address, logic [31:0] write_data);
       this.write = write;
       this.address = address;
