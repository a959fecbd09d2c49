--- a/tb/hbs_tb_pkg.sv
+++ b/tb/hbs_tb_pkg.sv
@@ -20,11 +20,13 @@
   localparam logic [7:0] ADDR_COMPRESSIONS = 8'h24;
   localparam logic [7:0] ADDR_LAST_CYCLES  = 8'h28;
   localparam logic [7:0] ADDR_SCRATCH      = 8'h2C;
+  localparam logic [7:0] ADDR_LAST_JOB     = 8'h30;
 
-  localparam logic [31:0] ID_VALUE         = 32'h48425301;
+  localparam logic [31:0] ID_VALUE         = 32'h48425302;
 
   localparam int HOST_LATENCY              = 2;
   localparam int CORE_LATENCY_MAX          = 12;
+  localparam int COUNT_DELAY               = 2;
 
   // ----------------------------------------------------------------
   // Streams
@@ -51,6 +53,16 @@
     endcase
   endfunction
 
+  // Beats that close a 32-byte store row. Within a descriptor job_ready
+  // may fall only while one of these is the next beat.
+  function automatic bit closes_row(input logic [1:0] op, input int beat);
+    case (op)
+      OP_KEYGEN, OP_SIGN: return beat == 6 || beat == 10;
+      OP_VERIFY:          return beat == 6 || (beat >= 14 && beat <= 278 && beat % 4 == 2);
+      default:            return 1'b0;
+    endcase
+  endfunction
+
   // ----------------------------------------------------------------
   // Job
   // ----------------------------------------------------------------
@@ -71,6 +83,8 @@
     longint      first_end_cycle;
     longint      last_out_cycle;
     int          out_index;
+    int          ready_waits;
+    int          ready_low_cycles;
 
     function new(string name);
       this.name = name;
@@ -88,6 +102,11 @@
       return last_out_cycle - first_cycle + 1;
     endfunction
 
+    // op and job_id of the output header, as LAST_JOB holds them
+    function logic [31:0] last_job();
+      return {14'd0, ends[0][63:62], ends[0][47:32]};
+    endfunction
+
     // Length, op and job_last position together decide the framing
     function void classify();
       int expected_length;
@@ -155,7 +174,11 @@
     bit          started;
     realtime     start_time;
     longint      start_cycle;
+    longint      start_core_cycle;
+    longint      earliest;
     realtime     ack_time;
+    longint      ack_core_cycle;
+    longint      ack_host_cycle;
     int          latency;
     int          core_latency;
     bit          after_host_reset;
--- a/tb/hbs_tb.sv
+++ b/tb/hbs_tb.sv
@@ -105,6 +105,7 @@
   realtime core_fall_time = -1.0e9;
   realtime core_rise_time = -1.0e9;
   realtime core_out_time  = -1.0e9;
+  realtime host_rise_time = -1.0e9;
 
   always @(posedge clk) begin
     cycle++;
@@ -249,6 +250,8 @@
   bit          job_offer      = 1'b0;
   int          job_idle_pct   = 0;
   int          ready_low_run  = 0;
+  hbs_job      wait_job       = null;
+  int          wait_beat      = 0;
 
   hbs_job      out_queue[$];
   int          contexts_held  = 0;
@@ -269,6 +272,28 @@
   longint      count_dropped  = 0;
   longint      count_compressions = 0;
   longint      count_last_cycles  = 0;
+  logic [31:0] count_last_job     = '0;
+  longint      last_count_cycle   = -1;
+
+  // Last output beat held until the cycle last_release
+  bit          last_hold      = 1'b0;
+  longint      last_release   = -1;
+
+  // The interface gives no bound on a wait, so the bench reports the longest.
+  int          waits_total    = 0;
+  int          waits_long     = 0;
+  int          wait_longest   = 0;
+  string       wait_longest_at = "none";
+
+  function automatic void end_ready_wait();
+    waits_total++;
+    if (ready_low_run > 1)
+      waits_long++;
+    if (ready_low_run > wait_longest) begin
+      wait_longest = ready_low_run;
+      wait_longest_at = $sformatf("%s, beat %0d, cycle %0d", wait_job.name, wait_beat, cycle - ready_low_run);
+    end
+  endfunction
 
   function automatic void clock_step();
     logic        ready;
@@ -314,13 +339,22 @@
       job_data = {$urandom, $urandom};
     end
 
-    // job_ready may fall within a descriptor for single cycles only
+    // job_ready within a descriptor
     if (job_current != null && job_beat > 0 && !quiet && ready !== 1'b1) begin
-      ready_low_run++;
-      if (ready_low_run == 2)
-        fail($sformatf("%s: job_ready low for two cycles in a row within the descriptor, at beat %0d",
+      if (!closes_row(job_current.op(), job_beat))
+        fail($sformatf("%s: job_ready low within the descriptor ahead of beat %0d, which closes no store row",
                        job_current.name, job_beat));
+      else if (ready_low_run == 0 && wait_job == job_current && wait_beat == job_beat)
+        fail($sformatf("%s: job_ready fell a second time ahead of beat %0d", job_current.name, job_beat));
+      if (ready_low_run == 0)
+        job_current.ready_waits++;
+      job_current.ready_low_cycles++;
+      ready_low_run++;
+      wait_job = job_current;
+      wait_beat = job_beat;
     end else begin
+      if (ready_low_run > 0)
+        end_ready_wait();
       ready_low_run = 0;
     end
 
@@ -338,12 +372,12 @@
         job_current.started = 1'b1;
         job_current.first_cycle = cycle;
         contexts_held++;
+        count_in++;
       end
       job_beat++;
       job_offer = 1'b0;
       if (job_beat == job_current.beats.size()) begin
         job_current.accepted = 1'b1;
-        count_in++;
         if (job_current.well_formed) begin
           out_queue.push_back(job_current);
         end else begin
@@ -366,6 +400,8 @@
       end_level = $urandom_range(99) < end_ready_pct;
     end
     end_ready = end_level && !end_hold;
+    if (last_hold && out_queue.size() > 0 && out_queue[0].out_index == OUTPUT_BEATS - 1)
+      end_ready = cycle == last_release;
 
     // a held beat must stay on the port
     if (end_waiting && !quiet) begin
@@ -406,6 +442,8 @@
       count_out++;
       count_compressions += job.compressions;
       count_last_cycles = job.cycles();
+      count_last_job = job.last_job();
+      last_count_cycle = cycle + COUNT_DELAY;
       note($sformatf("%s (job_id %04h) finished, %0d cycles from first descriptor beat to last output beat",
                      job.name, job.job_id(), job.cycles()));
     end
@@ -431,11 +469,12 @@
     busy = access_current != null;
     if (busy && access_current.done)
       busy = 1'b0;
-    if (!busy && access_queue.size() > 0 && host_rst_n === 1'b1) begin
+    if (!busy && access_queue.size() > 0 && host_rst_n === 1'b1 && host_cycle >= access_queue[0].earliest) begin
       access_current = access_queue.pop_front();
       access_current.started = 1'b1;
       access_current.start_time = $realtime;
       access_current.start_cycle = host_cycle;
+      access_current.start_core_cycle = cycle;
       access_current.in_core_reset = !core_active();
       access_current.after_host_reset = !port_active() || host_edges < 6;
       reg_req   = 1'b1;
@@ -485,6 +524,8 @@
     access = access_current;
     access.read_data = access.write ? 32'd0 : data;
     access.ack_time = $realtime;
+    access.ack_core_cycle = cycle;
+    access.ack_host_cycle = host_cycle;
     access.done = 1'b1;
     if (access.write && data !== 32'd0)
       fail($sformatf("reg_rdata %h on the acknowledge of a write to %02h", data, access.address));
@@ -583,6 +624,7 @@
     expect_register(ADDR_JOBS_OUT,      32'(count_out),     {what, ", JOBS_OUT"});
     expect_register(ADDR_JOBS_DROPPED,  32'(count_dropped), {what, ", JOBS_DROPPED"});
     expect_register(ADDR_LAST_CYCLES,   32'(count_last_cycles), {what, ", LAST_CYCLES"});
+    expect_register(ADDR_LAST_JOB,      count_last_job,     {what, ", LAST_JOB"});
   endtask
 
   task automatic expect_compressions(string what);
@@ -619,6 +661,7 @@
     count_dropped = 0;
     count_compressions = 0;
     count_last_cycles = 0;
+    count_last_job = '0;
   endfunction
 
   function automatic void core_reset_release();
@@ -641,6 +684,7 @@
 
   function automatic void host_reset_release();
     host_rst_n = 1'b1;
+    host_rise_time = $realtime;
   endfunction
 
   task automatic host_reset(real low_ns);
@@ -649,6 +693,26 @@
     host_reset_release();
   endtask
 
+  // A read queued during a core reset is held and performed as soon as the core has left it.
+  task automatic expect_held_read(hbs_access access, logic [31:0] expected, string what);
+    wait_access(access);
+    if (!access.in_core_reset)
+      fail($sformatf("%s: read of %02h did not start during the core reset", what, access.address));
+    else if (access.read_data !== expected)
+      fail($sformatf("%s: register %02h reads %h in the first access after the core reset, expected %h",
+                     what, access.address, access.read_data, expected));
+  endtask
+
+  // A read queued during a host reset starts in the first host cycle after it.
+  task automatic expect_first_read(hbs_access access, logic [31:0] expected, string what);
+    wait_access(access);
+    if (!access.done || access.start_time - host_rise_time > HOST_PERIOD)
+      fail($sformatf("%s: read of %02h did not start in the first host cycle after the host reset", what, access.address));
+    else if (access.read_data !== expected)
+      fail($sformatf("%s: register %02h reads %h in the first host cycle after the host reset, expected %h",
+                     what, access.address, access.read_data, expected));
+  endtask
+
   task automatic wait_core_active();
     while (!(core_active() && core_edges >= 3))
       @(negedge clk);
@@ -727,6 +791,9 @@
     read_register(ADDR_LAST_CYCLES, data);
     if (data !== 32'(job.cycles()))
       fail($sformatf("%s: LAST_CYCLES reads %0d, the bench counted %0d", job.name, data, job.cycles()));
+    read_register(ADDR_LAST_JOB, data);
+    if (data !== job.last_job())
+      fail($sformatf("%s: LAST_JOB reads %h after the job, expected %h", job.name, data, job.last_job()));
   endtask
 
   task automatic wait_idle(longint limit = 200000);
@@ -780,6 +847,7 @@
     expect_register(ADDR_COMPRESSIONS, 32'd0, {what, ", COMPRESSIONS"});
     expect_register(ADDR_LAST_CYCLES,  32'd0, {what, ", LAST_CYCLES"});
     expect_register(ADDR_SCRATCH,      32'd0, {what, ", SCRATCH"});
+    expect_register(ADDR_LAST_JOB,     32'd0, {what, ", LAST_JOB"});
   endtask
 
   // ----------------------------------------------------------------
@@ -965,6 +1033,7 @@
     hbs_access held_write;
     hbs_access id_read;
     hbs_access first_read;
+    hbs_access last_read;
     int        beats;
     bit        polling;
 
@@ -983,12 +1052,14 @@
     submit(next);
     @(negedge host_clk);
     id_read = queue_access(1'b0, ADDR_ID, 32'd0);
+    last_read = queue_access(1'b0, ADDR_LAST_JOB, 32'd0);
     held_write = queue_access(1'b1, ADDR_SCRATCH, 32'h5A5A_0002);
     #(120.0 + real'($urandom_range(200)));
     core_reset_release();
     wait_access(id_read);
     if (id_read.ack_time > core_rise_time)
       fail("host register read during a core reset was not answered before the release");
+    expect_held_read(last_read, 32'd0, "reset during a descriptor");
     wait_access(held_write);
     if (held_write.ack_time < core_out_time || core_out_time < core_rise_time)
       fail("core register write acknowledged before the core left reset");
@@ -1018,11 +1089,15 @@
         submit(next);
         #(core_reset_min() + real'($urandom_range(300)));
         core_reset_release();
+        last_read = queue_access(1'b0, ADDR_LAST_JOB, 32'd0);
         wait_core_active();
         repeat (10) @(negedge host_clk);
         polling = 1'b0;
       end
     join
+    wait_access(last_read);
+    if (last_read.read_data !== 32'd0)
+      fail($sformatf("LAST_JOB reads %h after a core reset during computation, expected 0", last_read.read_data));
     finish_and_check(next);
 
     // during the output, then the next job's output must start with its header
@@ -1040,9 +1115,12 @@
     core_reset_assert();
     next = load_job("verify_zero", 'h7302);
     submit(next);
+    id_read = queue_access(1'b0, ADDR_ID, 32'd0);
+    last_read = queue_access(1'b0, ADDR_LAST_JOB, 32'd0);
     #(core_reset_min() + real'($urandom_range(300)));
     end_hold = 1'b0;
     core_reset_release();
+    expect_held_read(last_read, 32'd0, "reset during the output");
     first_read = queue_access(1'b0, ADDR_JOBS_OUT, 32'd0);
     wait_access(first_read);
     if (first_read.read_data !== 32'd0)
@@ -1063,6 +1141,8 @@
     hbs_job      running;
     hbs_access   write;
     hbs_access   first_read;
+    hbs_access   second_read;
+    hbs_access   last_read;
     logic [31:0] old_value;
     logic [31:0] new_value;
     logic [31:0] data;
@@ -1137,6 +1217,49 @@
 
     finish_and_check(running);
     wait_idle();
+
+    // reads in the first host cycle after a reset, LAST_JOB kept
+    for (int k = 0; k < 2; k++) begin
+      repeat (3) @(negedge host_clk);
+      #(phase(HOST_PERIOD));
+      host_reset_assert();
+      #(host_reset_min() + real'($urandom_range(100)));
+      first_read = queue_access(1'b0, k == 0 ? ADDR_LAST_JOB : ADDR_ID, 32'd0);
+      second_read = queue_access(1'b0, k == 0 ? ADDR_ID : ADDR_LAST_JOB, 32'd0);
+      host_reset_release();
+      expect_first_read(first_read, k == 0 ? count_last_job : ID_VALUE, "after a host reset");
+      wait_access(second_read);
+      if (second_read.read_data !== (k == 0 ? ID_VALUE : count_last_job))
+        fail($sformatf("register %02h reads %h in the second access after a host reset", second_read.address,
+                       second_read.read_data));
+    end
+
+    // host reset in each cycle of a LAST_JOB read, then JOBS_OUT
+    for (int k = 0; k <= latency + 1; k++) begin
+      // Queued off the edge, so that the loop sees the read start in its own cycle
+      repeat (8) @(negedge host_clk);
+      #1.0;
+      last_read = queue_access(1'b0, ADDR_LAST_JOB, 32'd0);
+      while (!last_read.started) begin
+        @(negedge host_clk);
+        #0.01;
+      end
+      if (k == 0) begin
+        #(0.5 + 0.008 * real'($urandom_range(1000)));
+      end else begin
+        repeat (k) @(posedge host_clk);
+        #(phase(HOST_PERIOD));
+      end
+      edges = int'(host_cycle - last_read.start_cycle);
+      host_reset_assert();
+      #(host_reset_min() + real'($urandom_range(120)));
+      first_read = queue_access(1'b0, ADDR_JOBS_OUT, 32'd0);
+      host_reset_release();
+      wait_access(first_read);
+      if (first_read.read_data !== 32'(count_out))
+        fail($sformatf("host reset %0d host edges into a LAST_JOB read: JOBS_OUT reads %h, expected %h, LAST_JOB holds %h",
+                       edges, first_read.read_data, 32'(count_out), count_last_job));
+    end
     expect_counters("after the host resets");
     expect_compressions("after the host resets");
   endtask
@@ -1215,6 +1338,7 @@
       expect_register(ADDR_JOBS_OUT,      32'd0, "JOBS_OUT after both resets");
       expect_register(ADDR_JOBS_DROPPED,  32'd0, "JOBS_DROPPED after both resets");
       expect_register(ADDR_LAST_CYCLES,   32'd0, "LAST_CYCLES after both resets");
+      expect_register(ADDR_LAST_JOB,      32'd0, "LAST_JOB after both resets");
       expect_register(ADDR_CONTROL,       32'd0, "CONTROL after both resets");
     end
 
@@ -1285,19 +1409,50 @@
   // Test: malformed descriptors
   // ----------------------------------------------------------------
 
+  int drop_checks_open = 0;
+
+  // LAST_JOB is read after each drop and must still name the last job counted.
+  task automatic check_drops(job_list_t drops);
+    logic [31:0] expected;
+    hbs_access   read;
+    foreach (drops[k]) begin
+      wait_accepted(drops[k]);
+      expected = count_last_job;
+      read = queue_access(1'b0, ADDR_LAST_JOB, 32'd0);
+      wait_access(read);
+      if (last_count_cycle >= read.start_core_cycle)
+        fail($sformatf("%s: a job was counted while LAST_JOB was read after the drop", drops[k].name));
+      else if (read.read_data !== expected)
+        fail($sformatf("%s: LAST_JOB reads %h after the malformed descriptor (op %0d, job_id %04h), expected %h",
+                       drops[k].name, read.read_data, drops[k].op(), drops[k].job_id(), expected));
+    end
+    drop_checks_open--;
+  endtask
+
   task automatic test_malformed();
     job_list_t   jobs;
+    job_list_t   drops;
     hbs_job      base;
     hbs_job      bad;
     hbs_job      good;
     hbs_job      keygen;
+    hbs_job      job;
     logic [31:0] data;
 
     // model case: op 3, short and long, each before a key generation
     jobs = load_case("malformed");
-    foreach (jobs[k])
-      submit(jobs[k].copy(jobs[k].name));
+    foreach (jobs[k]) begin
+      job = jobs[k].copy(jobs[k].name);
+      submit(job);
+      if (!job.well_formed)
+        drops.push_back(job);
+    end
+    drop_checks_open++;
+    fork
+      check_drops(drops);
+    join_none
     wait_idle(150000);
+    wait (drop_checks_open == 0);
     expect_counters("after the malformed case");
     expect_compressions("after the malformed case");
     expect_status(32'h0000_0100, "after the malformed case");
@@ -1312,13 +1467,16 @@
     base   = load_job("verify_zero");
     keygen = load_job("keygen_a");
 
+    drops.delete();
     bad = base.copy("verify op 3", 16'h6101);
     bad.beats[0][63:62] = 2'd3;
     submit_malformed(bad);
+    drops.push_back(bad);
 
     bad = new("single beat");
     bad.beats.push_back({1'b1, base.beats[0][63:0]});
     submit_malformed(bad);
+    drops.push_back(bad);
 
     // job_last missing, so the next descriptor is taken into this one
     bad = base.copy("verify without job_last", 16'h6103);
@@ -1326,16 +1484,23 @@
     foreach (keygen.beats[k])
       bad.beats.push_back(keygen.beats[k]);
     submit_malformed(bad);
+    drops.push_back(bad);
 
     bad = keygen.copy("sign header on a key generation body", 16'h6104);
     bad.beats[0][63:62] = 2'd1;
     submit_malformed(bad);
+    drops.push_back(bad);
 
     good = base.copy("verify after malformed", 16'h6105);
     submit(good);
+    drop_checks_open++;
+    fork
+      check_drops(drops);
+    join_none
 
     finish_and_check(good, 60000);
     wait_idle();
+    wait (drop_checks_open == 0);
     expect_counters("after the bench variants");
     expect_compressions("after the bench variants");
     read_register(ADDR_STATUS, data);
@@ -1353,11 +1518,13 @@
     hbs_access   write;
     hbs_access   read;
     hbs_access   burst[$];
+    hbs_access   behind[2];
+    string       place;
     logic [31:0] data;
     logic [31:0] value;
-    logic [7:0]  unmapped[8];
+    logic [7:0]  unmapped[9];
 
-    unmapped = '{8'h08, 8'h0C, 8'h30, 8'h34, 8'h40, 8'h80, 8'hC4, 8'hFC};
+    unmapped = '{8'h08, 8'h0C, 8'h34, 8'h38, 8'h3C, 8'h40, 8'h80, 8'hC4, 8'hFC};
 
     // reset values and unmapped addresses
     expect_reset_values("after power-up");
@@ -1389,6 +1556,7 @@
     write_register(ADDR_JOBS_DROPPED, 32'hFFFF_FFFF);
     write_register(ADDR_COMPRESSIONS, 32'hFFFF_FFFF);
     write_register(ADDR_LAST_CYCLES, 32'hFFFF_FFFF);
+    write_register(ADDR_LAST_JOB, 32'hFFFF_FFFF);
     expect_register(ADDR_ID, ID_VALUE, "ID after a write");
     expect_register(ADDR_HSTATUS, 32'd0, "HSTATUS after a write");
     expect_status(32'd0, "after a write to STATUS");
@@ -1436,6 +1604,9 @@
     expect_counters("after one verification");
     expect_compressions("after one verification");
     expect_status(32'd0, "after one verification");
+    write_register(ADDR_LAST_JOB, 32'h0000_0000);
+    write_register(ADDR_LAST_JOB | 8'h3, 32'h0003_FFFF);
+    expect_register(ADDR_LAST_JOB, count_last_job, "LAST_JOB after writes");
 
     // dropped flag and its clear
     bad = new("single beat op 3");
@@ -1457,6 +1628,7 @@
     count_dropped = 0;
     count_compressions = 0;
     count_last_cycles = 0;
+    count_last_job = '0;
     expect_register(ADDR_CONTROL, 32'd0, "CONTROL after a clear");
     expect_counters("after a clear");
     expect_compressions("after a clear");
@@ -1483,6 +1655,33 @@
     if (data == 32'd0 || data >= 32'(job.compressions))
       fail($sformatf("COMPRESSIONS reads %0d after a clear during a job of %0d", data, job.compressions));
 
+    // clears in a descriptor and in an output, LAST_CYCLES still from the first beat
+    for (int k = 0; k < 2; k++) begin
+      place = k == 0 ? "descriptor" : "output";
+      job = load_job("verify_zero", 'h5104 + k);
+      submit(job);
+      if (k == 0) begin
+        while (!(job_current == job && job_beat >= 100)) @(negedge clk);
+        job_idle_pct = 100;
+      end else begin
+        while (job.out_index < 100) @(negedge clk);
+        end_hold = 1'b1;
+      end
+      write_register(ADDR_CONTROL, 32'h0000_0002);
+      if (job.accepted !== 1'(k) || job.finished)
+        fail($sformatf("%s: clear not placed in the %s", job.name, place));
+      count_in = 0;
+      count_out = 0;
+      count_dropped = 0;
+      count_last_cycles = 0;
+      count_last_job = '0;
+      job_idle_pct = 0;
+      end_hold = 1'b0;
+      finish_and_check(job);
+      wait_idle();
+      expect_counters({"after a clear in the ", place});
+    end
+
     // core register access during a core reset
     repeat (2) @(negedge host_clk);
     #(phase(HOST_PERIOD));
@@ -1494,7 +1693,8 @@
     if (read.read_data !== 32'd1)
       fail($sformatf("HSTATUS reads %h during a core reset, expected 00000001", read.read_data));
     write = queue_access(1'b1, ADDR_SCRATCH, 32'h0BAD_F00D);
-    void'(queue_access(1'b0, ADDR_HSTATUS, 32'd0));
+    behind[0] = queue_access(1'b0, ADDR_HSTATUS, 32'd0);
+    behind[1] = queue_access(1'b0, ADDR_ID, 32'd0);
     #(300.0 + real'($urandom_range(200)));
     if (write.done)
       fail("core register write acknowledged during a core reset");
@@ -1502,6 +1702,14 @@
     wait_access(write);
     if (write.ack_time < core_out_time || core_out_time < core_rise_time)
       fail("core register write acknowledged before the core left reset");
+
+    // host registers queued behind the held write wait with it
+    foreach (behind[k]) begin
+      wait_access(behind[k]);
+      if (!behind[k].done || !write.done || behind[k].start_time < write.ack_time)
+        fail($sformatf("host register %02h queued behind a held core write was answered before the write",
+                       behind[k].address));
+    end
     expect_register(ADDR_SCRATCH, 32'h0BAD_F00D, "write made during a core reset");
     expect_register(ADDR_STATUS, 32'd0, "STATUS after a core reset");
     expect_counters("after a core reset");
@@ -1511,6 +1719,368 @@
   endtask
 
   // ----------------------------------------------------------------
+  // Test: clears and reads around the counting cycle
+  // ----------------------------------------------------------------
+
+  // The core's access cycle cannot be seen at the ports. Both clocks
+  // return to the same phase every lock_period host cycles, so an access
+  // started in a host cycle of one phase is always performed access_delay
+  // clk cycles after its start. The bench measures that delay with JOBS_OUT
+  // reads against held last beats, since JOBS_OUT counts a job COUNT_DELAY
+  // cycles after its last beat, and places the LAST_JOB reads and the
+  // clears by it.
+  int     lock_period  = 0;
+  int     lock_cycles  = 0;
+  longint lock_host    = -1;
+  longint lock_core    = -1;
+  int     access_delay = -1;
+  int     access_span  = -1;
+
+  hbs_job counting_base;
+  hbs_job counting_jobs[$];
+  int     counting_count = 0;
+
+  function automatic bit find_lock_period();
+    real    span;
+    longint cycles;
+    for (int n = 1; n <= 4000; n++) begin
+      span = real'(n) * HOST_PERIOD;
+      cycles = longint'(span / clk_period);
+      if (span - real'(cycles) * clk_period < 0.0005 && real'(cycles) * clk_period - span < 0.0005) begin
+        lock_period = n;
+        lock_cycles = int'(cycles);
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Jobs are submitted after each aligned access, so that no descriptor
+  // arrives near a clear. Every second job_id is inverted, so that every
+  // job_id bit of LAST_JOB is seen at 0 and at 1 and changes between jobs.
+  task automatic top_up_counting();
+    hbs_job      job;
+    logic [15:0] job_id;
+    while (counting_jobs.size() < 2) begin
+      counting_count++;
+      job_id = 16'h7C00 + 16'(counting_count);
+      if (counting_count % 2 == 0)
+        job_id = ~job_id;
+      job = counting_base.copy($sformatf("verify_zero.%0d", counting_count), int'(job_id));
+      submit(job);
+      counting_jobs.push_back(job);
+    end
+  endtask
+
+  // Next job, once its last output beat waits on the port
+  task automatic held_job(output hbs_job job);
+    longint limit;
+    job = counting_jobs.pop_front();
+    limit = cycle + 60000;
+    while (!(out_queue.size() > 0 && out_queue[0] == job && job.out_index == OUTPUT_BEATS - 1 && end_waiting)) begin
+      @(negedge clk);
+      if (cycle > limit || job.cancelled) begin
+        fail($sformatf("%s: last output beat not held within 60000 cycles", job.name));
+        job = null;
+        return;
+      end
+    end
+  endtask
+
+  // Next host cycle of the locked phase, at least 16 cycles ahead, and its clk cycle
+  function automatic void locked_start(output longint host, output longint core);
+    host = lock_host + (host_cycle + 16 - lock_host + lock_period - 1) / lock_period * lock_period;
+    core = lock_core + (host - lock_host) / lock_period * lock_cycles;
+  endfunction
+
+  // Starts access in the next host cycle of the locked phase and transfers
+  // the held last beat of job offset clk cycles after the access's start.
+  task automatic aligned(hbs_job job, hbs_access access, longint offset, output bit reached);
+    longint host;
+    longint core;
+    longint release_cycle;
+    locked_start(host, core);
+    release_cycle = core + offset;
+    last_release = release_cycle;
+    access.earliest = host;
+    access_queue.push_back(access);
+    wait_access(access);
+    wait_finished(job, 20000);
+    last_release = -1;
+    reached = access.done && access.start_cycle == host && access.start_core_cycle == core &&
+              job.finished && job.last_out_cycle == release_cycle;
+    if (!reached)
+      fail($sformatf("%s: alignment not reached, access started in host cycle %0d and clk cycle %0d (planned %0d and %0d), last beat in cycle %0d (planned %0d)",
+                     job.name, access.start_cycle, access.start_core_cycle, host, core,
+                     job.finished ? job.last_out_cycle : -1, release_cycle));
+  endtask
+
+  // Largest offset of the last beat at which JOBS_OUT still reads the new
+  // count is access_delay - COUNT_DELAY - 1.
+  task automatic find_access_delay();
+    hbs_access   access;
+    hbs_job      job;
+    longint      span;
+    longint      newest;
+    longint      oldest;
+    longint      offset;
+    bit          seen_new;
+    bit          seen_old;
+    bit          reached;
+
+    if (!find_lock_period()) begin
+      fail($sformatf("clk at %0.3f ns and host_clk never return to the same phase", clk_period));
+      return;
+    end
+    access = new(1'b0, ADDR_SCRATCH, 32'd0);
+    access.earliest = host_cycle + 16;
+    access_queue.push_back(access);
+    wait_access(access);
+    lock_host = access.start_cycle;
+    lock_core = access.start_core_cycle;
+    span = access.ack_core_cycle - access.start_core_cycle;
+
+    // The access lies between its start and its acknowledge, so the bounds
+    // need no probe.
+    newest = -(COUNT_DELAY + 1);
+    oldest = span - COUNT_DELAY;
+    seen_new = 1'b0;
+    seen_old = 1'b0;
+    while (oldest - newest > 1) begin
+      offset = (newest + oldest) / 2;
+      held_job(job);
+      if (job == null)
+        return;
+      access = new(1'b0, ADDR_JOBS_OUT, 32'd0);
+      aligned(job, access, offset, reached);
+      if (!reached)
+        return;
+      top_up_counting();
+      if (access.read_data === 32'(count_out)) begin
+        newest = offset;
+        seen_new = 1'b1;
+      end else if (access.read_data === 32'(count_out - 1)) begin
+        oldest = offset;
+        seen_old = 1'b1;
+      end else begin
+        fail($sformatf("JOBS_OUT reads %0d with the last beat %0d cycles after the read's start, expected %0d or %0d",
+                       access.read_data, offset, count_out - 1, count_out));
+        return;
+      end
+    end
+    if (!seen_new || !seen_old) begin
+      fail($sformatf("JOBS_OUT changes outside the access window of %0d clk cycles (read new up to offset %0d, old from %0d)",
+                     span, newest, oldest));
+      return;
+    end
+    access_delay = int'(newest) + COUNT_DELAY + 1;
+    access_span = int'(span);
+    note($sformatf("core access %0d clk cycles after the start cycle, lock every %0d host cycles, acknowledge after %0d",
+                   access_delay, lock_period, span));
+  endtask
+
+  // JOBS_OUT, LAST_CYCLES, LAST_JOB and JOBS_OUT back to back from the
+  // locked phase. The held last beat leaves offset clk cycles after the
+  // first read's start, or stays held when offset is negative.
+  hbs_access pair_reads[4];
+
+  task automatic read_pair(longint offset, output longint core);
+    logic [7:0] addresses[4];
+    longint     host;
+    addresses = '{ADDR_JOBS_OUT, ADDR_LAST_CYCLES, ADDR_LAST_JOB, ADDR_JOBS_OUT};
+    locked_start(host, core);
+    last_release = offset < 0 ? -1 : core + offset;
+    foreach (pair_reads[k]) begin
+      pair_reads[k] = new(1'b0, addresses[k], 32'd0);
+      if (k == 0)
+        pair_reads[k].earliest = host;
+      access_queue.push_back(pair_reads[k]);
+    end
+    foreach (pair_reads[k])
+      wait_access(pair_reads[k]);
+    if (pair_reads[0].start_cycle != host || pair_reads[0].start_core_cycle != core)
+      fail($sformatf("pair reads: alignment not reached, first read started in host cycle %0d and clk cycle %0d (planned %0d and %0d)",
+                     pair_reads[0].start_cycle, pair_reads[0].start_core_cycle, host, core));
+  endtask
+
+  // Software takes the pair only when both JOBS_OUT reads agree.
+  task automatic check_pair(string what, logic [31:0] expected[4]);
+    bit    taken;
+    string outcome;
+    taken = pair_reads[0].read_data === pair_reads[3].read_data;
+    foreach (pair_reads[k])
+      if (pair_reads[k].read_data !== expected[k])
+        fail($sformatf("%s: read %0d of the pair (register %02h) reads %h, expected %h", what, k,
+                       pair_reads[k].address, pair_reads[k].read_data, expected[k]));
+    if (taken != (expected[0] == expected[3]))
+      fail($sformatf("%s: JOBS_OUT reads %0d before and %0d after the pair", what, pair_reads[0].read_data,
+                     pair_reads[3].read_data));
+    outcome = taken ? "taken" : "discarded";
+    note($sformatf("%s: JOBS_OUT %0d and %0d, LAST_CYCLES %0d, LAST_JOB %h, pair %s", what,
+                   pair_reads[0].read_data, pair_reads[3].read_data, pair_reads[1].read_data,
+                   pair_reads[2].read_data, outcome));
+  endtask
+
+  task automatic test_counting();
+    hbs_job      job;
+    hbs_access   access;
+    logic [31:0] previous;
+    logic [31:0] expected;
+    logic [31:0] pair[4];
+    longint      starts[4];
+    longint      first_core;
+    longint      count_at;
+    longint      host;
+    longint      core;
+    longint      fall;
+    longint      fall_host;
+    int          offsets[3];
+    string       outcome;
+    bit          reached;
+
+    counting_base = load_job("verify_zero");
+    last_hold = 1'b1;
+    top_up_counting();
+    find_access_delay();
+    if (access_delay < 0) begin
+      last_hold = 1'b0;
+      return;
+    end
+
+    // LAST_JOB read in the counting cycle and in the cycle after
+    for (int ahead = COUNT_DELAY; ahead <= COUNT_DELAY + 1; ahead++) begin
+      held_job(job);
+      if (job == null)
+        break;
+      previous = count_last_job;
+      access = new(1'b0, ADDR_LAST_JOB, 32'd0);
+      aligned(job, access, access_delay - ahead, reached);
+      if (!reached)
+        break;
+      expected = ahead == COUNT_DELAY ? previous : job.last_job();
+      if (access.read_data !== expected)
+        fail($sformatf("%s: LAST_JOB read %0d cycles after the last beat reads %h, expected %h",
+                       job.name, ahead, access.read_data, expected));
+      top_up_counting();
+    end
+
+    // LAST_CYCLES and LAST_JOB between two JOBS_OUT reads, once with the
+    // last beat held and once with the job counted between the two
+    held_job(job);
+    if (job != null) begin
+      pair[0] = 32'(count_out);
+      pair[1] = 32'(count_last_cycles);
+      pair[2] = count_last_job;
+      pair[3] = 32'(count_out);
+      read_pair(-1, first_core);
+      check_pair("pair with no job counted", pair);
+      foreach (pair_reads[k])
+        starts[k] = pair_reads[k].start_core_cycle - first_core;
+      count_at = pair_reads[1].ack_core_cycle - first_core;
+
+      pair[2] = job.last_job();
+      pair[3] = 32'(count_out + 1);
+      read_pair(count_at - COUNT_DELAY, first_core);
+      wait_finished(job, 20000);
+      last_release = -1;
+      foreach (pair_reads[k])
+        if (pair_reads[k].start_core_cycle - first_core != starts[k])
+          fail($sformatf("pair reads: read %0d started %0d clk cycles after the first, %0d before", k,
+                         pair_reads[k].start_core_cycle - first_core, starts[k]));
+      if (!job.finished || job.last_out_cycle != first_core + count_at - COUNT_DELAY)
+        fail($sformatf("%s: last beat not in cycle %0d for the pair reads", job.name, first_core + count_at - COUNT_DELAY));
+      else
+        check_pair("pair with a job counted between", pair);
+      top_up_counting();
+    end
+
+    // clear in the last beat's cycle, in the cycle after and in the counting cycle
+    for (int ahead = 0; ahead <= COUNT_DELAY; ahead++) begin
+      held_job(job);
+      if (job == null)
+        break;
+      access = new(1'b1, ADDR_CONTROL, 32'h0000_0002);
+      aligned(job, access, access_delay - ahead, reached);
+      if (!reached)
+        break;
+      count_in = 0;
+      count_dropped = 0;
+      count_out = ahead < COUNT_DELAY ? 1 : 0;
+      count_last_job = ahead < COUNT_DELAY ? job.last_job() : '0;
+      count_last_cycles = ahead < COUNT_DELAY ? job.cycles() : 0;
+      expect_counters($sformatf("%s, clear %0d cycles after the last beat", job.name, ahead));
+      top_up_counting();
+    end
+
+    last_hold = 1'b0;
+    while (counting_jobs.size() > 0)
+      finish_and_check(counting_jobs.pop_front());
+    wait_idle();
+    expect_counters("after the clears");
+    expect_status(32'd0, "after the clears");
+
+    // The clears fell while another job computed, so COMPRESSIONS is known
+    // again only after a clear on the idle engine.
+    write_register(ADDR_CONTROL, 32'h0000_0002);
+    count_in = 0;
+    count_out = 0;
+    count_compressions = 0;
+    count_last_cycles = 0;
+    count_last_job = '0;
+    expect_counters("after a clear on the idle engine");
+    expect_compressions("after a clear on the idle engine");
+
+    // LAST_JOB read with rst_n falling in the cycle that performs it, in
+    // the cycle after, and shortly before the acknowledge reaches the port
+    offsets = '{0, 1, access_span - access_delay - 4};
+    foreach (offsets[k]) begin
+      job = counting_base.copy($sformatf("verify_zero.r%0d", k), k % 2 == 0 ? 'h7E01 + k : ~('h7E01 + k) & 'hFFFF);
+      submit(job);
+      finish_and_check(job);
+      wait_idle();
+      previous = count_last_job;
+      locked_start(host, core);
+      access = new(1'b0, ADDR_LAST_JOB, 32'd0);
+      access.earliest = host;
+      access_queue.push_back(access);
+      fall = core + access_delay + offsets[k];
+      while (cycle < fall)
+        @(negedge clk);
+      if (!access.started || access.start_core_cycle != core || access.done) begin
+        fail($sformatf("LAST_JOB read against a core reset: alignment not reached, read started in clk cycle %0d (planned %0d), done %0d",
+                       access.start_core_cycle, core, access.done));
+        break;
+      end
+      #(clk_period / 4.0);
+      fall_host = host_cycle;
+      core_reset_assert();
+      #(core_reset_min());
+      core_reset_release();
+      wait_access(access);
+      if (access.done && access.ack_time < core_rise_time && offsets[k] <= 0) begin
+        fail($sformatf("LAST_JOB read acknowledged in a core reset that fell %0d cycles after its access cycle, before the access",
+                       offsets[k]));
+      end else if (access.done && access.ack_time < core_rise_time && access.ack_host_cycle - fall_host <= 2) begin
+        if (access.read_data !== previous)
+          fail($sformatf("LAST_JOB read acknowledged early in a core reset %0d cycles after its access cycle reads %h, expected %h",
+                         offsets[k], access.read_data, previous));
+      end else if (access.done && access.ack_time > core_out_time && core_out_time > core_rise_time) begin
+        if (access.read_data !== 32'd0)
+          fail($sformatf("LAST_JOB read performed after a core reset %0d cycles after its access cycle reads %h, expected 0",
+                         offsets[k], access.read_data));
+      end else if (access.done) begin
+        fail($sformatf("LAST_JOB read acknowledged %0d host cycles into a core reset, after the first two",
+                       access.ack_host_cycle - fall_host));
+      end
+      outcome = access.ack_time < core_rise_time ? "during the reset" : "after it";
+      note($sformatf("LAST_JOB read, rst_n falling %0d cycles after its access cycle: %h, acknowledged %s", offsets[k],
+                     access.read_data, outcome));
+      wait_core_active();
+    end
+    expect_counters("after the resets around a LAST_JOB read");
+  endtask
+
+  // ----------------------------------------------------------------
   // Run selection and watchdog
   // ----------------------------------------------------------------
 
@@ -1534,8 +2104,21 @@
     $finish;
   end
 
+  // Sign-off takes at most twelve runs, so a run may chain tests, named in
+  // order and separated by commas.
+  function automatic void split_names(string text, ref string names[$]);
+    int first;
+    first = 0;
+    for (int k = 0; k <= text.len(); k++)
+      if (k == text.len() || text[k] == ",") begin
+        names.push_back(text.substr(first, k - 1));
+        first = k + 1;
+      end
+  endfunction
+
   initial begin
     string start;
+    string names[$];
     real   core_low;
     real   host_low;
 
@@ -1550,42 +2133,52 @@
     void'($urandom(seed));
     host_phase = 0.5 + 9.0 * real'($urandom_range(1000)) / 1000.0;
 
-    case (test_name)
-      "workload":    watchdog_cycles = 90000;
-      "overlap":     watchdog_cycles = 90000;
-      "malformed":   watchdog_cycles = 150000;
-      "both_resets": watchdog_cycles = 150000;
-      default:       watchdog_cycles = 80000;
-    endcase
+    split_names(test_name, names);
+    watchdog_cycles = 0;
+    foreach (names[k])
+      case (names[k])
+        "workload":    watchdog_cycles += 90000;
+        "overlap":     watchdog_cycles += 90000;
+        "malformed":   watchdog_cycles += 150000;
+        "both_resets": watchdog_cycles += 150000;
+        "counting":    watchdog_cycles += 150000;
+        default:       watchdog_cycles += 80000;
+      endcase
     configured = 1'b1;
 
     note($sformatf("test %s, seed %0d, clk %0.3f ns, host_clk 20 ns at %0.3f ns phase",
                    test_name, seed, clk_period, host_phase));
     core_low = 200.0;
     host_low = 200.0;
-    if (test_name == "both_resets") begin
+    if (names[0] == "both_resets") begin
       core_low = core_reset_min();
       host_low = host_reset_min();
     end
     power_up(core_low, host_low);
 
-    case (test_name)
-      "workload":     test_workload();
-      "sign":         test_sign();
-      "verify":       test_verify();
-      "overlap":      test_overlap(start);
-      "core_reset":   test_core_reset();
-      "host_reset":   test_host_reset();
-      "both_resets":  test_both_resets();
-      "backpressure": test_backpressure();
-      "malformed":    test_malformed();
-      "registers":    test_registers();
-      default:        fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (names[k])
+      case (names[k])
+        "workload":     test_workload();
+        "sign":         test_sign();
+        "verify":       test_verify();
+        "overlap":      test_overlap(start);
+        "core_reset":   test_core_reset();
+        "host_reset":   test_host_reset();
+        "both_resets":  test_both_resets();
+        "backpressure": test_backpressure();
+        "malformed":    test_malformed();
+        "registers":    test_registers();
+        "counting":     test_counting();
+        default:        fail($sformatf("unknown test %s", names[k]));
+      endcase
 
     wait_cycles(50);
     if (out_queue.size() != 0 || job_current != null)
       fail("jobs still open at the end of the run");
+    if (ready_low_run > 0)
+      end_ready_wait();
+    note($sformatf("job_ready waits within descriptors: %0d, %0d longer than one cycle, longest %0d cycles (%s)",
+                   waits_total, waits_long, wait_longest, wait_longest_at));
     note($sformatf("test %s done at cycle %0d", test_name, cycle));
     if (errors == 0)
       $display("BENCH PASS");
