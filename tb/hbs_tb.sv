// ------------------------------------------------------------------
// hbs_tb.sv   self-checking top-level testbench of Pastorale-HBS
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module hbs_tb;

  import hbs_tb_pkg::*;

  typedef hbs_job job_list_t[$];

  // ----------------------------------------------------------------
  // Clocks, resets and ports
  // ----------------------------------------------------------------

  localparam real HOST_PERIOD = 20.0;

  real         clk_period  = 7.35;
  real         host_phase  = 3.0;
  string       test_name   = "workload";
  int unsigned seed        = 1;
  longint      watchdog_cycles;

  logic        clk         = 1'b0;
  logic        host_clk    = 1'b0;
  logic        rst_n       = 1'b1;
  logic        host_rst_n  = 1'b1;

  logic        job_valid   = 1'b0;
  logic        job_last    = 1'b0;
  logic [63:0] job_data    = '0;
  logic        job_ready;
  logic        end_valid;
  logic        end_last;
  logic [63:0] end_data;
  logic        end_ready   = 1'b0;
  logic        reg_req     = 1'b0;
  logic        reg_write   = 1'b0;
  logic [7:0]  reg_addr    = '0;
  logic [31:0] reg_wdata   = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [83:0] scan_in     = '0;
  logic [83:0] scan_out;

  hbs_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .job_valid  (job_valid),
    .job_last   (job_last),
    .job_data   (job_data),
    .job_ready  (job_ready),
    .end_valid  (end_valid),
    .end_last   (end_last),
    .end_data   (end_data),
    .end_ready  (end_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ----------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------

  longint cycle      = 0;
  longint host_cycle = 0;
  int     errors     = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  // ----------------------------------------------------------------
  // Reset state seen from the bench
  // ----------------------------------------------------------------

  // Edge counts after release: the synchronizer output rises after the
  // second edge, and the first registered effect follows the third.
  int      core_edges     = 0;
  int      host_edges     = 0;
  bit      core_acted     = 1'b0;
  bit      host_acted     = 1'b0;
  realtime core_fall_time = -1.0e9;
  realtime core_rise_time = -1.0e9;
  realtime core_out_time  = -1.0e9;
  realtime host_rise_time = -1.0e9;

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      core_edges = 0;
      core_acted = 1'b1;
    end else if (core_edges < 1000000) begin
      core_edges++;
      if (core_edges == 2)
        core_out_time = $realtime;
    end
  end

  always @(posedge host_clk) begin
    host_cycle++;
    if (host_rst_n !== 1'b1) begin
      host_edges = 0;
      host_acted = 1'b1;
    end else if (host_edges < 1000000) begin
      host_edges++;
    end
  end

  function automatic bit core_quiet();
    return rst_n !== 1'b1 || core_edges <= 2;
  endfunction

  function automatic bit core_active();
    return rst_n === 1'b1 && core_edges >= 2;
  endfunction

  function automatic bit port_active();
    return host_rst_n === 1'b1 && host_edges >= 2;
  endfunction

  // ----------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------

  localparam int FILE_LINES = 4096;

  logic [67:0] file_lines [FILE_LINES];

  function automatic bit read_beats(string path, ref logic [64:0] beats[$]);
    int handle;
    beats.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    $fclose(handle);
    for (int k = 0; k < FILE_LINES; k++)
      file_lines[k] = '1;
    $readmemh(path, file_lines);
    for (int k = 0; k < FILE_LINES; k++) begin
      if (file_lines[k][67:64] == 4'hF)
        return 1'b1;
      if (file_lines[k][67:65] != 3'b000) begin
        fail($sformatf("%s line %0d: first digit %h is neither 0 nor 1", path, k + 1, file_lines[k][67:64]));
        return 1'b0;
      end
      beats.push_back(file_lines[k][64:0]);
    end
    fail($sformatf("%s has no end line", path));
    return 1'b0;
  endfunction

  // A case file may hold several descriptors. Each well-formed one, by the
  // framing rule of the interface, takes the next 269 expected beats.
  function automatic job_list_t load_case(string name);
    job_list_t   jobs;
    logic [64:0] descriptor[$];
    logic [64:0] outputs[$];
    hbs_job      job;
    int          next_output;
    logic [63:0] header;

    if (!read_beats({"tests/cases/", name, ".desc"}, descriptor))
      return jobs;
    if (!read_beats({"tests/cases/", name, ".end"}, outputs))
      return jobs;

    job = null;
    foreach (descriptor[k]) begin
      if (job == null)
        job = new($sformatf("%s.%0d", name, jobs.size()));
      job.beats.push_back(descriptor[k]);
      if (descriptor[k][64]) begin
        job.classify();
        jobs.push_back(job);
        job = null;
      end
    end
    if (job != null)
      fail($sformatf("%s.desc ends inside a descriptor", name));

    next_output = 0;
    foreach (jobs[j]) begin
      if (!jobs[j].well_formed)
        continue;
      for (int b = 0; b < OUTPUT_BEATS; b++) begin
        if (next_output + b >= outputs.size()) begin
          fail($sformatf("%s.end is short for %s", name, jobs[j].name));
          return jobs;
        end
        jobs[j].ends.push_back(outputs[next_output + b]);
      end
      next_output += OUTPUT_BEATS;

      header = {jobs[j].op(), 14'd0, jobs[j].beats[0][47:32], jobs[j].beats[2][63:32]};
      if (jobs[j].ends[0] !== {1'b0, header})
        fail($sformatf("%s: header beat %h in the vectors, %h by the interface rules",
                       jobs[j].name, jobs[j].ends[0], header));
      for (int b = 0; b < OUTPUT_BEATS; b++)
        if (jobs[j].ends[b][64] !== (b == OUTPUT_BEATS - 1))
          fail($sformatf("%s: end_last misplaced at output beat %0d in the vectors", jobs[j].name, b));
    end
    if (next_output != outputs.size())
      fail($sformatf("%s.end holds %0d beats, the descriptors call for %0d", name, outputs.size(), next_output));
    return jobs;
  endfunction

  function automatic hbs_job load_job(string name, int job_id = -1);
    job_list_t jobs;
    jobs = load_case(name);
    if (jobs.size() != 1) begin
      fail($sformatf("case %s holds %0d descriptors, one expected", name, jobs.size()));
      $display("BENCH FAIL: vectors of case %s cannot be used", name);
      $finish;
    end
    return jobs[0].copy(name, job_id);
  endfunction

  // ----------------------------------------------------------------
  // Core clock side: job stream, end stream and their rules
  // ----------------------------------------------------------------

  hbs_job      job_queue[$];
  hbs_job      job_current    = null;
  int          job_beat       = 0;
  bit          job_offer      = 1'b0;
  int          job_idle_pct   = 0;
  int          ready_low_run  = 0;
  hbs_job      wait_job       = null;
  int          wait_beat      = 0;

  hbs_job      out_queue[$];
  int          contexts_held  = 0;
  bit          intake_hold    = 1'b0;

  int          end_ready_pct  = 100;
  int          end_burst      = 0;
  int          end_run        = 0;
  bit          end_level      = 1'b1;
  bit          end_hold       = 1'b0;

  bit          end_waiting    = 1'b0;
  logic [64:0] end_held_beat;

  // Model of the core counters, cleared by a core reset and by CONTROL
  longint      count_in       = 0;
  longint      count_out      = 0;
  longint      count_dropped  = 0;
  longint      count_compressions = 0;
  longint      count_last_cycles  = 0;
  logic [31:0] count_last_job     = '0;
  longint      last_count_cycle   = -1;

  // Last output beat held until the cycle last_release
  bit          last_hold      = 1'b0;
  longint      last_release   = -1;

  // The interface gives no bound on a wait, so the bench reports the longest.
  int          waits_total    = 0;
  int          waits_long     = 0;
  int          wait_longest   = 0;
  string       wait_longest_at = "none";

  function automatic void end_ready_wait();
    waits_total++;
    if (ready_low_run > 1)
      waits_long++;
    if (ready_low_run > wait_longest) begin
      wait_longest = ready_low_run;
      wait_longest_at = $sformatf("%s, beat %0d, cycle %0d", wait_job.name, wait_beat, cycle - ready_low_run);
    end
  endfunction

  function automatic void clock_step();
    logic        ready;
    logic        valid;
    logic        last;
    logic [63:0] data;
    bit          quiet;
    bit          sending;

    ready = job_ready;
    valid = end_valid;
    last  = end_last;
    data  = end_data;
    quiet = core_quiet();

    // reset rules and known control outputs
    if (core_acted) begin
      if ($isunknown({job_ready, end_valid, end_last}))
        fail($sformatf("control output unknown: job_ready %b end_valid %b end_last %b", job_ready, end_valid, end_last));
      if (quiet && ready !== 1'b0)
        fail("job_ready high during core reset or the two cycles after it");
      if (quiet && valid !== 1'b0)
        fail("end_valid high during core reset or the two cycles after it");
    end

    // job beat offer
    if (!job_offer && rst_n === 1'b1) begin
      sending = job_current != null;
      if (!sending && job_queue.size() > 0) begin
        job_current = job_queue.pop_front();
        job_beat = 0;
        sending = 1'b1;
      end
      if (sending && $urandom_range(99) >= job_idle_pct)
        job_offer = 1'b1;
    end
    job_valid = job_offer;
    if (job_offer) begin
      job_last = job_current.beats[job_beat][64];
      job_data = job_current.beats[job_beat][63:0];
    end else begin
      job_last = 1'($urandom);
      job_data = {$urandom, $urandom};
    end

    // job_ready within a descriptor
    if (job_current != null && job_beat > 0 && !quiet && ready !== 1'b1) begin
      if (!closes_row(job_current.op(), job_beat))
        fail($sformatf("%s: job_ready low within the descriptor ahead of beat %0d, which closes no store row",
                       job_current.name, job_beat));
      else if (ready_low_run == 0 && wait_job == job_current && wait_beat == job_beat)
        fail($sformatf("%s: job_ready fell a second time ahead of beat %0d", job_current.name, job_beat));
      if (ready_low_run == 0)
        job_current.ready_waits++;
      job_current.ready_low_cycles++;
      ready_low_run++;
      wait_job = job_current;
      wait_beat = job_beat;
    end else begin
      if (ready_low_run > 0)
        end_ready_wait();
      ready_low_run = 0;
    end

    // job_ready at a first beat needs a free context and no hold
    if (!quiet && ready === 1'b1 && (job_current == null || job_beat == 0)) begin
      if (contexts_held >= 2)
        fail("job_ready high at a descriptor start while both contexts are held");
      if (intake_hold)
        fail("job_ready high at a descriptor start while CONTROL hold is set");
    end

    // job beat transfer
    if (job_offer && ready === 1'b1) begin
      if (job_beat == 0) begin
        job_current.started = 1'b1;
        job_current.first_cycle = cycle;
        contexts_held++;
        count_in++;
      end
      job_beat++;
      job_offer = 1'b0;
      if (job_beat == job_current.beats.size()) begin
        job_current.accepted = 1'b1;
        if (job_current.well_formed) begin
          out_queue.push_back(job_current);
        end else begin
          contexts_held--;
          count_dropped++;
          note($sformatf("%s: malformed descriptor of %0d beats sent", job_current.name, job_current.beats.size()));
        end
        job_current = null;
      end
    end

    // end_ready for this cycle
    if (end_burst > 0) begin
      if (end_run <= 0) begin
        end_level = $urandom_range(99) < end_ready_pct;
        end_run = $urandom_range(end_burst, 1);
      end
      end_run--;
    end else begin
      end_level = $urandom_range(99) < end_ready_pct;
    end
    end_ready = end_level && !end_hold;
    if (last_hold && out_queue.size() > 0 && out_queue[0].out_index == OUTPUT_BEATS - 1)
      end_ready = cycle == last_release;

    // a held beat must stay on the port
    if (end_waiting && !quiet) begin
      if (valid !== 1'b1)
        fail($sformatf("end_valid fell before beat %h was taken", end_held_beat));
      else if ({last, data} !== end_held_beat)
        fail($sformatf("end beat changed while held: %h became %h", end_held_beat, {last, data}));
    end
    end_waiting = valid === 1'b1 && !end_ready && !quiet;
    end_held_beat = {last, data};

    // end beat transfer
    if (valid === 1'b1 && end_ready)
      check_end_beat(last, data);
  endfunction

  function automatic void check_end_beat(logic last, logic [63:0] data);
    hbs_job      job;
    logic [64:0] expected;

    if (out_queue.size() == 0) begin
      fail($sformatf("end beat last %b data %h with no accepted job waiting for output", last, data));
      return;
    end
    job = out_queue[0];
    if (job.out_index == 1)
      job.first_end_cycle = cycle;
    expected = job.ends[job.out_index];
    if ({last, data} !== expected)
      fail($sformatf("%s (job_id %04h) output beat %0d: got last %b data %h, expected last %b data %h",
                     job.name, job.job_id(), job.out_index, last, data, expected[64], expected[63:0]));
    job.out_index++;
    if (job.out_index == OUTPUT_BEATS) begin
      job.last_out_cycle = cycle;
      job.finished = 1'b1;
      void'(out_queue.pop_front());
      contexts_held--;
      count_out++;
      count_compressions += job.compressions;
      count_last_cycles = job.cycles();
      count_last_job = job.last_job();
      last_count_cycle = cycle + COUNT_DELAY;
      note($sformatf("%s (job_id %04h) finished, %0d cycles from first descriptor beat to last output beat",
                     job.name, job.job_id(), job.cycles()));
    end
  endfunction

  always @(negedge clk)
    clock_step();

  // ----------------------------------------------------------------
  // Host clock side: register port and its rules
  // ----------------------------------------------------------------

  hbs_access access_queue[$];
  hbs_access access_current = null;
  bit        ack_before     = 1'b0;

  function automatic void host_step();
    logic        ack;
    logic [31:0] data;
    bit          busy;

    // drive for this cycle
    busy = access_current != null;
    if (busy && access_current.done)
      busy = 1'b0;
    if (!busy && access_queue.size() > 0 && host_rst_n === 1'b1 && host_cycle >= access_queue[0].earliest) begin
      access_current = access_queue.pop_front();
      access_current.started = 1'b1;
      access_current.start_time = $realtime;
      access_current.start_cycle = host_cycle;
      access_current.start_core_cycle = cycle;
      access_current.in_core_reset = !core_active();
      access_current.after_host_reset = !port_active() || host_edges < 6;
      reg_req   = 1'b1;
      reg_write = access_current.write;
      reg_addr  = access_current.address;
      reg_wdata = access_current.write_data;
    end else if (!busy) begin
      access_current = null;
      reg_req   = 1'b0;
      reg_write = 1'($urandom);
      reg_addr  = 8'($urandom);
      reg_wdata = $urandom;
    end else begin
      access_current.latency++;
      if (!core_active()) begin
        access_current.core_latency = 0;
      end else if (port_active()) begin
        access_current.core_latency++;
      end
    end

    // sample this cycle
    ack  = reg_ack;
    data = reg_rdata;
    if (host_acted) begin
      if ($isunknown(ack))
        fail("reg_ack unknown after host reset");
      if (host_rst_n !== 1'b1 && (ack !== 1'b0 || data !== 32'd0))
        fail($sformatf("reg_ack %b reg_rdata %h during host reset", ack, data));
      if (ack === 1'b0 && data !== 32'd0)
        fail($sformatf("reg_rdata %h outside an acknowledge", data));
      if (ack === 1'b1 && ack_before)
        fail("reg_ack high in two cycles in a row");
    end
    ack_before = ack === 1'b1;

    if (ack === 1'b1) begin
      if (access_current == null || access_current.latency == 0)
        fail($sformatf("reg_ack with no access waiting for it, reg_rdata %h", data));
      else
        complete_access(data);
    end
  endfunction

  function automatic void complete_access(logic [31:0] data);
    hbs_access access;
    access = access_current;
    access.read_data = access.write ? 32'd0 : data;
    access.ack_time = $realtime;
    access.ack_core_cycle = cycle;
    access.ack_host_cycle = host_cycle;
    access.done = 1'b1;
    if (access.write && data !== 32'd0)
      fail($sformatf("reg_rdata %h on the acknowledge of a write to %02h", data, access.address));

    if (host_register(access.address)) begin
      if (!access.after_host_reset && access.latency != HOST_LATENCY)
        fail($sformatf("host register %02h answered after %0d host cycles, %0d required",
                       access.address, access.latency, HOST_LATENCY));
      if (access.after_host_reset && access.latency > HOST_LATENCY + 4)
        fail($sformatf("host register %02h answered after %0d host cycles following a host reset",
                       access.address, access.latency));
      if (!access.write && access.address[7:2] == ADDR_ID[7:2] && data !== ID_VALUE)
        fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
      if (!access.write && access.address[7:2] == ADDR_HSTATUS[7:2])
        check_hstatus(access);
    end else begin
      // Fewer than three cycles cannot pass two synchronizers, so it would be a stale acknowledge.
      if (access.latency < 3)
        fail($sformatf("core register %02h answered after %0d host cycles, too soon for the crossing",
                       access.address, access.latency));
      if (access.core_latency > CORE_LATENCY_MAX)
        fail($sformatf("core register %02h answered %0d host cycles after the request with the core out of reset, at most %0d allowed",
                       access.address, access.core_latency, CORE_LATENCY_MAX));
      if (access.in_core_reset && (core_out_time < core_fall_time || access.ack_time <= core_out_time))
        fail($sformatf("core register %02h acknowledged before the core left reset", access.address));
    end
  endfunction

  // HSTATUS bit 0 must read 1 from two host cycles after rst_n falls to the
  // core leaving reset, and 0 from three host cycles after that.
  function automatic void check_hstatus(hbs_access access);
    bit must_be_one;
    bit must_be_zero;
    realtime out_time;
    out_time = core_out_time > core_fall_time ? core_out_time : 1.0e18;
    must_be_one  = access.start_time >= core_fall_time + 2 * HOST_PERIOD && access.ack_time <= out_time;
    must_be_zero = access.ack_time < core_fall_time ||
                   (out_time < 1.0e18 && access.start_time > out_time + 3 * HOST_PERIOD);
    if (access.read_data[31:1] !== '0)
      fail($sformatf("HSTATUS reads %h, bits 31:1 must be 0", access.read_data));
    if (must_be_one && access.read_data[0] !== 1'b1)
      fail("HSTATUS bit 0 reads 0 while the core is in reset");
    if (must_be_zero && access.read_data[0] !== 1'b0)
      fail("HSTATUS bit 0 reads 1 while the core is out of reset");
  endfunction

  always @(negedge host_clk)
    host_step();

  // ----------------------------------------------------------------
  // Register access tasks
  // ----------------------------------------------------------------

  function automatic hbs_access queue_access(bit write, logic [7:0] address, logic [31:0] data);
    hbs_access access;
    access = new(write, address, data);
    access_queue.push_back(access);
    return access;
  endfunction

  task automatic wait_access(hbs_access access);
    longint limit;
    limit = host_cycle + 2000;
    while (!access.done && !access.aborted) begin
      @(negedge host_clk);
      if (host_cycle > limit) begin
        fail($sformatf("register access to %02h not acknowledged within 2000 host cycles", access.address));
        access.aborted = 1'b1;
        return;
      end
    end
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    hbs_access access;
    access = queue_access(1'b0, address, 32'd0);
    wait_access(access);
    data = access.read_data;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    hbs_access access;
    access = queue_access(1'b1, address, data);
    wait_access(access);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %02h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic expect_counters(string what);
    expect_register(ADDR_JOBS_IN,       32'(count_in),      {what, ", JOBS_IN"});
    expect_register(ADDR_JOBS_OUT,      32'(count_out),     {what, ", JOBS_OUT"});
    expect_register(ADDR_JOBS_DROPPED,  32'(count_dropped), {what, ", JOBS_DROPPED"});
    expect_register(ADDR_LAST_CYCLES,   32'(count_last_cycles), {what, ", LAST_CYCLES"});
    expect_register(ADDR_LAST_JOB,      count_last_job,     {what, ", LAST_JOB"});
  endtask

  task automatic expect_compressions(string what);
    expect_register(ADDR_COMPRESSIONS, 32'(count_compressions), {what, ", COMPRESSIONS"});
  endtask

  // ----------------------------------------------------------------
  // Reset tasks
  // ----------------------------------------------------------------

  // The key store and the tree-hash unit share rst_n, so the bench drops
  // its partial descriptor and every expected output with the core.
  function automatic void core_reset_assert();
    rst_n = 1'b0;
    core_edges = 0;
    core_acted = 1'b1;
    core_fall_time = $realtime;
    if (job_current != null)
      job_current.cancelled = 1'b1;
    foreach (job_queue[k])
      job_queue[k].cancelled = 1'b1;
    foreach (out_queue[k])
      out_queue[k].cancelled = 1'b1;
    job_queue.delete();
    out_queue.delete();
    job_current = null;
    job_offer = 1'b0;
    job_valid = 1'b0;
    end_waiting = 1'b0;
    contexts_held = 0;
    intake_hold = 1'b0;
    count_in = 0;
    count_out = 0;
    count_dropped = 0;
    count_compressions = 0;
    count_last_cycles = 0;
    count_last_job = '0;
  endfunction

  function automatic void core_reset_release();
    rst_n = 1'b1;
    core_rise_time = $realtime;
  endfunction

  function automatic void host_reset_assert();
    host_rst_n = 1'b0;
    host_edges = 0;
    host_acted = 1'b1;
    if (access_current != null && !access_current.done)
      access_current.aborted = 1'b1;
    foreach (access_queue[k])
      access_queue[k].aborted = 1'b1;
    access_queue.delete();
    access_current = null;
    reg_req = 1'b0;
  endfunction

  function automatic void host_reset_release();
    host_rst_n = 1'b1;
    host_rise_time = $realtime;
  endfunction

  task automatic host_reset(real low_ns);
    host_reset_assert();
    #(low_ns);
    host_reset_release();
  endtask

  // A read queued during a core reset is held and performed as soon as the core has left it.
  task automatic expect_held_read(hbs_access access, logic [31:0] expected, string what);
    wait_access(access);
    if (!access.in_core_reset)
      fail($sformatf("%s: read of %02h did not start during the core reset", what, access.address));
    else if (access.read_data !== expected)
      fail($sformatf("%s: register %02h reads %h in the first access after the core reset, expected %h",
                     what, access.address, access.read_data, expected));
  endtask

  // A read queued during a host reset starts in the first host cycle after it.
  task automatic expect_first_read(hbs_access access, logic [31:0] expected, string what);
    wait_access(access);
    if (!access.done || access.start_time - host_rise_time > HOST_PERIOD)
      fail($sformatf("%s: read of %02h did not start in the first host cycle after the host reset", what, access.address));
    else if (access.read_data !== expected)
      fail($sformatf("%s: register %02h reads %h in the first host cycle after the host reset, expected %h",
                     what, access.address, access.read_data, expected));
  endtask

  task automatic wait_core_active();
    while (!(core_active() && core_edges >= 3))
      @(negedge clk);
  endtask

  task automatic wait_port_active();
    while (!(port_active() && host_edges >= 3))
      @(negedge host_clk);
  endtask

  // Minimum low times: rst_n 4 clk and 3 host_clk cycles, host_rst_n 4 host_clk cycles
  function automatic real core_reset_min();
    return 4.0 * clk_period > 3.0 * HOST_PERIOD ? 4.0 * clk_period : 3.0 * HOST_PERIOD;
  endfunction

  function automatic real host_reset_min();
    return 4.0 * HOST_PERIOD;
  endfunction

  // A random point inside the current cycle, clear of both edges
  function automatic real phase(real period);
    return period * (0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0);
  endfunction

  // ----------------------------------------------------------------
  // Job tasks
  // ----------------------------------------------------------------

  task automatic submit(hbs_job job);
    job_queue.push_back(job);
  endtask

  task automatic submit_malformed(hbs_job job);
    job.classify();
    if (job.well_formed)
      fail($sformatf("bench variant %s is well-formed", job.name));
    submit(job);
  endtask

  task automatic wait_cycles(longint count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_accepted(hbs_job job, longint limit = 100000);
    longint end_cycle;
    end_cycle = cycle + limit;
    while (!job.accepted && !job.cancelled) begin
      @(negedge clk);
      if (cycle > end_cycle) begin
        fail($sformatf("%s: descriptor not taken within %0d cycles, %0d beats sent",
                       job.name, limit, job == job_current ? job_beat : 0));
        return;
      end
    end
  endtask

  task automatic wait_finished(hbs_job job, longint limit = 100000);
    longint end_cycle;
    end_cycle = cycle + limit;
    while (!job.finished && !job.cancelled) begin
      @(negedge clk);
      if (cycle > end_cycle) begin
        fail($sformatf("%s: output not complete within %0d cycles, %0d of %0d beats seen",
                       job.name, limit, job.out_index, OUTPUT_BEATS));
        return;
      end
    end
  endtask

  // LAST_CYCLES is read while the next job is at least 269 cycles from its end.
  task automatic finish_and_check(hbs_job job, longint limit = 100000);
    logic [31:0] data;
    wait_finished(job, limit);
    if (!job.finished)
      return;
    read_register(ADDR_LAST_CYCLES, data);
    if (data !== 32'(job.cycles()))
      fail($sformatf("%s: LAST_CYCLES reads %0d, the bench counted %0d", job.name, data, job.cycles()));
    read_register(ADDR_LAST_JOB, data);
    if (data !== job.last_job())
      fail($sformatf("%s: LAST_JOB reads %h after the job, expected %h", job.name, data, job.last_job()));
  endtask

  task automatic wait_idle(longint limit = 200000);
    longint end_cycle;
    end_cycle = cycle + limit;
    while (job_queue.size() > 0 || job_current != null || out_queue.size() > 0) begin
      @(negedge clk);
      if (cycle > end_cycle) begin
        fail($sformatf("engine not idle within %0d cycles: %0d descriptors waiting, %0d outputs open",
                       limit, job_queue.size() + (job_current != null), out_queue.size()));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic expect_status(logic [31:0] expected, string what);
    expect_register(ADDR_STATUS, expected, {what, ", STATUS"});
  endtask

  // ----------------------------------------------------------------
  // Start of every run
  // ----------------------------------------------------------------

  task automatic power_up(real core_low_ns, real host_low_ns);
    #0.2;
    core_reset_assert();
    host_reset_assert();
    fork
      begin
        #(core_low_ns);
        core_reset_release();
      end
      begin
        #(host_low_ns);
        host_reset_release();
      end
    join
    wait_core_active();
    wait_port_active();
    expect_register(ADDR_ID, ID_VALUE, "after power-up");
    expect_register(ADDR_HSTATUS, 32'd0, "after power-up, HSTATUS");
  endtask

  task automatic expect_reset_values(string what);
    expect_register(ADDR_CONTROL,      32'd0, {what, ", CONTROL"});
    expect_register(ADDR_STATUS,       32'd0, {what, ", STATUS"});
    expect_register(ADDR_JOBS_IN,      32'd0, {what, ", JOBS_IN"});
    expect_register(ADDR_JOBS_OUT,     32'd0, {what, ", JOBS_OUT"});
    expect_register(ADDR_JOBS_DROPPED, 32'd0, {what, ", JOBS_DROPPED"});
    expect_register(ADDR_COMPRESSIONS, 32'd0, {what, ", COMPRESSIONS"});
    expect_register(ADDR_LAST_CYCLES,  32'd0, {what, ", LAST_CYCLES"});
    expect_register(ADDR_SCRATCH,      32'd0, {what, ", SCRATCH"});
    expect_register(ADDR_LAST_JOB,     32'd0, {what, ", LAST_JOB"});
  endtask

  // ----------------------------------------------------------------
  // Saturated window of the workload
  // ----------------------------------------------------------------

  // The bench reads COMPRESSIONS at the register port every SAMPLE_CYCLES
  // clk cycles, a whole number of lane cycles. With every lane busy, each
  // of the twelve lanes finishes one compression per lane cycle, so the
  // count grows by LANES_TOTAL for each lane cycle between two reads. The
  // crossing puts the read a few clk cycles early or late, and lanes
  // finish at different phases, so a step may fall short of that by
  // SAMPLE_SLACK. A step that falls shorter had an idle lane; a lane idle
  // for SAMPLE_SLACK lane cycles or more within one step is seen. The
  // saturated window is the longest run of full steps, from its first
  // read to its last.
  localparam int LANES_TOTAL          = 12;
  localparam int LANE_CYCLES          = 68;
  localparam int SAMPLE_CYCLES        = 4 * LANE_CYCLES;
  localparam int SAMPLE_SLACK         = 3;
  localparam int SATURATED_MIN_CYCLES = 20000;

  longint sample_cycles[$];
  longint sample_counts[$];
  bit     sampling     = 1'b0;
  bit     sampler_busy = 1'b0;

  task automatic sample_compressions();
    logic [31:0] value;
    longint      next;
    sampler_busy = 1'b1;
    next = cycle;
    while (sampling) begin
      read_register(ADDR_COMPRESSIONS, value);
      sample_cycles.push_back(cycle);
      sample_counts.push_back(value);
      next += SAMPLE_CYCLES;
      while (sampling && cycle < next)
        @(negedge clk);
    end
    sampler_busy = 1'b0;
  endtask

  // Longest run of full steps; from and to are -1 if there is none
  function automatic void saturated_window(output longint from, output longint to);
    longint run_from;
    longint full;
    from     = -1;
    to       = -1;
    run_from = -1;
    for (int k = 1; k < sample_cycles.size(); k++) begin
      full = LANES_TOTAL * (sample_cycles[k] - sample_cycles[k - 1]) / LANE_CYCLES;
      if (sample_counts[k] - sample_counts[k - 1] >= full - SAMPLE_SLACK) begin
        if (run_from < 0)
          run_from = sample_cycles[k - 1];
        if (sample_cycles[k] - run_from > to - from) begin
          from = run_from;
          to   = sample_cycles[k];
        end
      end else begin
        run_from = -1;
      end
    end
  endfunction

  // ----------------------------------------------------------------
  // Test: workload
  // ----------------------------------------------------------------

  task automatic test_workload();
    hbs_job first;
    hbs_job second;
    longint window_from;
    longint window_to;
    int     saturated_min;
    first  = load_job("keygen_a");
    second = load_job("keygen_b");
    sampling = 1'b1;
    fork
      sample_compressions();
    join_none
    submit(first);
    submit(second);

    finish_and_check(first);
    $display("FIGURE keygen_cycles %0d", first.cycles());
    if (first.cycles() > KEYGEN_CYCLES_MAX)
      fail($sformatf("first key generation took %0d cycles, at most %0d allowed", first.cycles(), KEYGEN_CYCLES_MAX));
    note($sformatf("first chain end of the first job at cycle %0d of the job", first.first_end_cycle - first.first_cycle + 1));

    finish_and_check(second);
    $display("FIGURE keygen_second_cycles %0d", second.cycles());
    sampling = 1'b0;
    wait (!sampler_busy);

    // Every lane of every cluster busy between these times: the window of
    // the sign-off's workload power
    saturated_window(window_from, window_to);
    if (!$value$plusargs("saturated_min=%d", saturated_min))
      saturated_min = SATURATED_MIN_CYCLES;
    if (window_from < 0 || window_to - window_from < saturated_min)
      fail($sformatf("no window of %0d cycles with every lane busy (longest %0d)", saturated_min,
                     window_to - window_from));
    $display("FIGURE saturated_from_ns %0.1f", real'(window_from) * clk_period);
    $display("FIGURE saturated_to_ns %0.1f", real'(window_to) * clk_period);
    $display("FIGURE saturated_cycles %0d", window_to - window_from);
    wait_idle();
    expect_counters("after two key generations");
    expect_compressions("after two key generations");
    expect_status(32'd0, "after two key generations");
  endtask

  // ----------------------------------------------------------------
  // Test: sign and verify
  // ----------------------------------------------------------------

  task automatic run_pair(string first_case, string second_case);
    hbs_job first;
    hbs_job second;
    first  = load_job(first_case);
    second = load_job(second_case);
    submit(first);
    submit(second);
    finish_and_check(first);
    finish_and_check(second);
    wait_idle();
    expect_counters({first_case, " and ", second_case});
    expect_compressions({first_case, " and ", second_case});
    expect_status(32'd0, {first_case, " and ", second_case});
  endtask

  task automatic test_sign();
    job_idle_pct = 25;
    run_pair("sign_a", "sign_zero");
  endtask

  task automatic test_verify();
    job_idle_pct = 10;
    end_ready_pct = 85;
    run_pair("verify_a", "verify_zero");
  endtask

  // ----------------------------------------------------------------
  // Test: schedule of one verification from reset
  // ----------------------------------------------------------------

  // The count is exact on purpose. Every release since 1.0.1 keeps this
  // schedule, and a change in which of several results arriving together
  // takes the fast path shows in the timing alone.
  localparam longint SCHEDULE_VERIFY_CYCLES = 7035;

  task automatic test_schedule();
    hbs_job job;
    job_idle_pct  = 0;
    end_ready_pct = 100;
    job = load_job("verify_zero", 'h7001);
    submit(job);
    finish_and_check(job);
    if (job.finished && job.cycles() != SCHEDULE_VERIFY_CYCLES)
      fail($sformatf("%s alone from reset took %0d cycles, the schedule of release 1.0.1 takes %0d",
                     job.name, job.cycles(), SCHEDULE_VERIFY_CYCLES));
    wait_idle();
  endtask

  // ----------------------------------------------------------------
  // Test: verification descriptor while the other context computes
  // ----------------------------------------------------------------

  // The second descriptor's rows wait for bank 1, which the first job's
  // F2 builds and MASK results also use, and the store refuses two of them
  // twice in a row. The counts of waits and low cycles are those of
  // releases 1.0.1 and 1.1 and are exact on purpose, because a ready that
  // rises before the store has taken the row shows in them alone. They
  // were measured from reset, so the test must be the first of its run.
  localparam int INTAKE_WAITS      = 7;
  localparam int INTAKE_LOW_CYCLES = 9;

  task automatic test_intake_wait();
    hbs_job first;
    hbs_job second;
    if (count_in != 0)
      fail("intake_wait must be the first test of its run");
    job_idle_pct  = 0;
    end_ready_pct = 100;
    first  = load_job("verify_a", 'h7101);
    second = load_job("verify_zero", 'h7102);
    submit(first);
    wait_accepted(first);
    wait_cycles(1050);
    submit(second);
    wait_accepted(second);
    if (second.ready_waits != INTAKE_WAITS || second.ready_low_cycles != INTAKE_LOW_CYCLES)
      fail($sformatf("%s: job_ready fell %0d times for %0d cycles within the descriptor, release 1.0.1 waits %0d times for %0d cycles",
                     second.name, second.ready_waits, second.ready_low_cycles, INTAKE_WAITS, INTAKE_LOW_CYCLES));
    finish_and_check(first);
    finish_and_check(second);
    wait_idle();
    expect_counters("after two verifications");
    expect_compressions("after two verifications");
  endtask

  // ----------------------------------------------------------------
  // Test: second descriptor early, midway or during the drain
  // ----------------------------------------------------------------

  task automatic test_overlap(string start);
    hbs_job first;
    hbs_job second;
    first  = load_job("keygen_a");
    second = load_job("keygen_b");
    submit(first);
    wait_accepted(first);

    case (start)
      "early":  wait_cycles(40);
      "midway": while (cycle < first.first_cycle + 11500) @(negedge clk);
      "drain":  while (first.out_index < 2 && cycle < first.first_cycle + 22000) @(negedge clk);
      default:  fail($sformatf("unknown +start=%s", start));
    endcase
    note($sformatf("second descriptor offered at cycle %0d of the first job", cycle - first.first_cycle + 1));
    submit(second);

    finish_and_check(first);
    $display("FIGURE keygen_cycles %0d", first.cycles());
    if (first.cycles() > KEYGEN_CYCLES_MAX)
      fail($sformatf("first key generation took %0d cycles with the second arriving %s, at most %0d allowed",
                     first.cycles(), start, KEYGEN_CYCLES_MAX));
    finish_and_check(second);
    wait_idle();
    expect_counters({"overlap ", start});
    expect_compressions({"overlap ", start});
  endtask

  // ----------------------------------------------------------------
  // Test: core reset alone
  // ----------------------------------------------------------------

  task automatic test_core_reset();
    hbs_job    partial;
    hbs_job    next;
    hbs_job    running;
    hbs_access held_write;
    hbs_access id_read;
    hbs_access first_read;
    hbs_access last_read;
    int        beats;
    bit        polling;

    write_register(ADDR_SCRATCH, 32'hA5A5_0001);
    job_idle_pct = 20;

    // during a descriptor
    partial = load_job("verify_zero", 'h7101);
    submit(partial);
    beats = $urandom_range(250, 20);
    while (!(job_current == partial && job_beat >= beats)) @(negedge clk);
    #(phase(clk_period));
    note($sformatf("core reset after %0d descriptor beats", job_beat));
    core_reset_assert();
    next = load_job("verify_zero", 'h7102);
    submit(next);
    @(negedge host_clk);
    id_read = queue_access(1'b0, ADDR_ID, 32'd0);
    last_read = queue_access(1'b0, ADDR_LAST_JOB, 32'd0);
    held_write = queue_access(1'b1, ADDR_SCRATCH, 32'h5A5A_0002);
    #(120.0 + real'($urandom_range(200)));
    core_reset_release();
    wait_access(id_read);
    if (id_read.ack_time > core_rise_time)
      fail("host register read during a core reset was not answered before the release");
    expect_held_read(last_read, 32'd0, "reset during a descriptor");
    wait_access(held_write);
    if (held_write.ack_time < core_out_time || core_out_time < core_rise_time)
      fail("core register write acknowledged before the core left reset");
    expect_register(ADDR_SCRATCH, 32'h5A5A_0002, "write made during a core reset");
    finish_and_check(next);
    expect_counters("after the reset during a descriptor");

    // during computation, with HSTATUS polled across the reset
    running = load_job("keygen_a", 'h7201);
    submit(running);
    wait_accepted(running);
    wait_cycles($urandom_range(12000, 1000));
    polling = 1'b1;
    fork
      begin
        while (polling) begin
          void'(queue_access(1'b0, ADDR_HSTATUS, 32'd0));
          wait_access(queue_access(1'b0, ADDR_HSTATUS, 32'd0));
        end
      end
      begin
        repeat (10) @(negedge host_clk);
        #(phase(HOST_PERIOD));
        note("core reset during computation");
        core_reset_assert();
        next = load_job("verify_zero", 'h7202);
        submit(next);
        #(core_reset_min() + real'($urandom_range(300)));
        core_reset_release();
        last_read = queue_access(1'b0, ADDR_LAST_JOB, 32'd0);
        wait_core_active();
        repeat (10) @(negedge host_clk);
        polling = 1'b0;
      end
    join
    wait_access(last_read);
    if (last_read.read_data !== 32'd0)
      fail($sformatf("LAST_JOB reads %h after a core reset during computation, expected 0", last_read.read_data));
    finish_and_check(next);

    // during the output, then the next job's output must start with its header
    running = load_job("verify_zero", 'h7301);
    end_ready_pct = 60;
    submit(running);
    beats = $urandom_range(OUTPUT_BEATS - 1, 1);
    while (running.out_index < beats) @(negedge clk);
    if ($urandom_range(1)) begin
      end_hold = 1'b1;
      wait_cycles($urandom_range(30, 2));
    end
    #(phase(clk_period));
    note($sformatf("core reset after %0d output beats%s", running.out_index, end_hold ? ", beat held" : ""));
    core_reset_assert();
    next = load_job("verify_zero", 'h7302);
    submit(next);
    id_read = queue_access(1'b0, ADDR_ID, 32'd0);
    last_read = queue_access(1'b0, ADDR_LAST_JOB, 32'd0);
    #(core_reset_min() + real'($urandom_range(300)));
    end_hold = 1'b0;
    core_reset_release();
    expect_held_read(last_read, 32'd0, "reset during the output");
    first_read = queue_access(1'b0, ADDR_JOBS_OUT, 32'd0);
    wait_access(first_read);
    if (first_read.read_data !== 32'd0)
      fail($sformatf("JOBS_OUT reads %0d in the first access after a core reset", first_read.read_data));
    expect_register(ADDR_SCRATCH, 32'd0, "SCRATCH after a core reset");
    finish_and_check(next);
    wait_idle();
    expect_counters("after the reset during the output");
    expect_compressions("after the reset during the output");
    expect_status(32'd0, "after the reset during the output");
  endtask

  // ----------------------------------------------------------------
  // Test: host reset alone
  // ----------------------------------------------------------------

  task automatic test_host_reset();
    hbs_job      running;
    hbs_access   write;
    hbs_access   first_read;
    hbs_access   second_read;
    hbs_access   last_read;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    int          latency;
    int          edges;

    running = load_job("verify_a");
    end_ready_pct = 70;
    submit(running);
    wait_accepted(running);

    // writes start from an idle port, so no earlier handshake delays them
    repeat (8) @(negedge host_clk);
    write = queue_access(1'b1, ADDR_SCRATCH, 32'h1357_9BDF);
    wait_access(write);
    latency = write.latency;
    old_value = 32'h1357_9BDF;
    note($sformatf("undisturbed core register write takes %0d host cycles", latency));

    // a host reset in each cycle of a write
    for (int k = 0; k <= latency + 1; k++) begin
      new_value = {16'hC0DE, 16'(k)};
      repeat (8) @(negedge host_clk);
      write = queue_access(1'b1, ADDR_SCRATCH, new_value);
      while (!write.started) begin
        @(negedge host_clk);
        #0.01;
      end
      if (k == 0) begin
        #(0.5 + 0.008 * real'($urandom_range(1000)));
      end else begin
        repeat (k) @(posedge host_clk);
        #(phase(HOST_PERIOD));
      end
      edges = int'(host_cycle - write.start_cycle);
      host_reset_assert();
      #(host_reset_min() + real'($urandom_range(120)));
      host_reset_release();
      first_read = queue_access(1'b0, ADDR_SCRATCH, 32'd0);
      wait_access(first_read);
      data = first_read.read_data;
      if (write.done || edges >= latency - 1) begin
        if (data !== new_value)
          fail($sformatf("host reset %0d host edges into a write: SCRATCH reads %h, the write %h had reached the core",
                         edges, data, new_value));
      end else if (edges == 0) begin
        if (data !== old_value)
          fail($sformatf("host reset before the port saw the request: SCRATCH reads %h, expected %h", data, old_value));
      end else if (data !== old_value && data !== new_value) begin
        fail($sformatf("host reset %0d host edges into a write: SCRATCH reads %h, expected %h or %h",
                       edges, data, old_value, new_value));
      end
      expect_register(ADDR_SCRATCH, data, "SCRATCH read twice after a host reset");
      old_value = data;
      expect_register(ADDR_JOBS_IN, 32'd1, "JOBS_IN across a host reset");
    end

    // idle host reset, then a host register in the first cycle
    repeat (3) @(negedge host_clk);
    #(phase(HOST_PERIOD));
    host_reset(host_reset_min() + real'($urandom_range(100)));
    expect_register(ADDR_ID, ID_VALUE, "first access after an idle host reset");
    expect_register(ADDR_SCRATCH, old_value, "SCRATCH after an idle host reset");

    // a host reset during a back-to-back burst
    for (int k = 0; k < 6; k++)
      void'(queue_access(1'b0, k[0] ? ADDR_STATUS : ADDR_ID, 32'd0));
    repeat ($urandom_range(12, 2)) @(negedge host_clk);
    #(phase(HOST_PERIOD));
    host_reset(host_reset_min() + real'($urandom_range(100)));
    expect_register(ADDR_JOBS_IN, 32'd1, "JOBS_IN after a host reset during a burst");

    finish_and_check(running);
    wait_idle();

    // reads in the first host cycle after a reset, LAST_JOB kept
    for (int k = 0; k < 2; k++) begin
      repeat (3) @(negedge host_clk);
      #(phase(HOST_PERIOD));
      host_reset_assert();
      #(host_reset_min() + real'($urandom_range(100)));
      first_read = queue_access(1'b0, k == 0 ? ADDR_LAST_JOB : ADDR_ID, 32'd0);
      second_read = queue_access(1'b0, k == 0 ? ADDR_ID : ADDR_LAST_JOB, 32'd0);
      host_reset_release();
      expect_first_read(first_read, k == 0 ? count_last_job : ID_VALUE, "after a host reset");
      wait_access(second_read);
      if (second_read.read_data !== (k == 0 ? ID_VALUE : count_last_job))
        fail($sformatf("register %02h reads %h in the second access after a host reset", second_read.address,
                       second_read.read_data));
    end

    // host reset in each cycle of a LAST_JOB read, then JOBS_OUT
    for (int k = 0; k <= latency + 1; k++) begin
      // Queued off the edge, so that the loop sees the read start in its own cycle
      repeat (8) @(negedge host_clk);
      #1.0;
      last_read = queue_access(1'b0, ADDR_LAST_JOB, 32'd0);
      while (!last_read.started) begin
        @(negedge host_clk);
        #0.01;
      end
      if (k == 0) begin
        #(0.5 + 0.008 * real'($urandom_range(1000)));
      end else begin
        repeat (k) @(posedge host_clk);
        #(phase(HOST_PERIOD));
      end
      edges = int'(host_cycle - last_read.start_cycle);
      host_reset_assert();
      #(host_reset_min() + real'($urandom_range(120)));
      first_read = queue_access(1'b0, ADDR_JOBS_OUT, 32'd0);
      host_reset_release();
      wait_access(first_read);
      if (first_read.read_data !== 32'(count_out))
        fail($sformatf("host reset %0d host edges into a LAST_JOB read: JOBS_OUT reads %h, expected %h, LAST_JOB holds %h",
                       edges, first_read.read_data, 32'(count_out), count_last_job));
    end
    expect_counters("after the host resets");
    expect_compressions("after the host resets");
  endtask

  // ----------------------------------------------------------------
  // Test: both resets together at minimum length
  // ----------------------------------------------------------------

  task automatic test_both_resets();
    hbs_job      next;
    hbs_access   access;
    hbs_access   first_read;
    string       names[3];
    logic [31:0] value;
    int          kind;
    int          steps;
    int          latency;

    names[0] = "verify_zero";
    names[1] = "sign_a";
    names[2] = "keygen_a";

    access = queue_access(1'b0, ADDR_SCRATCH, 32'd0);
    wait_access(access);
    latency = access.latency;
    steps = int'($ceil(real'(latency + 1) * HOST_PERIOD / clk_period));
    note($sformatf("core register read takes %0d host cycles, resets swept over %0d core cycles", latency, steps));

    next = load_job("verify_zero", 'h9000);
    submit(next);
    for (int k = 0; k <= steps; k++) begin
      // random state: traffic, stalls and an access of random kind
      job_idle_pct = $urandom_range(40);
      end_ready_pct = $urandom_range(100, 20);
      end_burst = $urandom_range(1) ? 0 : 50;
      if ($urandom_range(2) == 0)
        submit(load_job(names[$urandom_range(2)], 'h9100 + k));
      wait_cycles($urandom_range(2500, 1));

      kind = $urandom_range(4);
      value = {16'hB0B0, 16'(k)};
      case (kind)
        0: access = queue_access(1'b0, ADDR_SCRATCH, 32'd0);
        1: access = queue_access(1'b1, ADDR_SCRATCH, value);
        2: access = queue_access(1'b1, ADDR_STATUS, 32'h0000_0100);
        3: access = queue_access(1'b1, ADDR_CONTROL, 32'h0000_0002);
        default: access = queue_access(1'b0, ADDR_ID, 32'd0);
      endcase
      while (!access.started) @(negedge clk);
      repeat (k) @(negedge clk);
      #(phase(clk_period));

      // both resets at their minimum lengths
      core_reset_assert();
      host_reset_assert();
      next = load_job("verify_zero", 'h9200 + k);
      submit(next);
      if (core_reset_min() <= host_reset_min()) begin
        #(core_reset_min());
        core_reset_release();
        #(host_reset_min() - core_reset_min());
        host_reset_release();
      end else begin
        #(host_reset_min());
        host_reset_release();
        #(core_reset_min() - host_reset_min());
        core_reset_release();
      end
      first_read = queue_access(1'b0, ADDR_SCRATCH, 32'd0);
      wait_access(first_read);
      if (first_read.read_data !== 32'd0 && !(kind == 1 && first_read.read_data === value))
        fail($sformatf("SCRATCH reads %h after both resets, expected 0%s", first_read.read_data,
                       kind == 1 ? $sformatf(" or %h", value) : ""));
      if (first_read.read_data !== 32'd0)
        write_register(ADDR_SCRATCH, 32'd0);
      expect_register(ADDR_JOBS_OUT,      32'd0, "JOBS_OUT after both resets");
      expect_register(ADDR_JOBS_DROPPED,  32'd0, "JOBS_DROPPED after both resets");
      expect_register(ADDR_LAST_CYCLES,   32'd0, "LAST_CYCLES after both resets");
      expect_register(ADDR_LAST_JOB,      32'd0, "LAST_JOB after both resets");
      expect_register(ADDR_CONTROL,       32'd0, "CONTROL after both resets");
    end

    job_idle_pct = 0;
    end_ready_pct = 100;
    end_burst = 0;
    finish_and_check(next);
    wait_idle();
    expect_counters("after the last pair of resets");
    expect_compressions("after the last pair of resets");
    expect_status(32'd0, "after the last pair of resets");
  endtask

  // ----------------------------------------------------------------
  // Test: end_ready held low and random
  // ----------------------------------------------------------------

  task automatic test_backpressure();
    hbs_job      first;
    hbs_job      second;
    hbs_job      third;
    logic [31:0] data;

    first  = load_job("verify_zero", 'h8101);
    second = load_job("verify_a",    16'h8102);
    third  = load_job("verify_zero", 'h8103);
    end_hold = 1'b1;
    submit(first);
    submit(second);
    submit(third);

    // both contexts finish and wait, and the third descriptor stays out
    wait_accepted(second);
    wait_cycles(20000);
    if (third.started)
      fail("third descriptor taken while both jobs wait for output");
    read_register(ADDR_STATUS, data);
    if (data[1:0] !== 2'b11 || data[31:3] !== '0)
      fail($sformatf("STATUS reads %h with both jobs waiting for output, expected both contexts busy", data));

    // long stalls inside the first output
    end_ready_pct = 30;
    end_hold = 1'b0;
    while (first.out_index < 100) @(negedge clk);
    end_hold = 1'b1;
    wait_cycles(3000);
    read_register(ADDR_STATUS, data);
    if (data !== 32'h0000_0007)
      fail($sformatf("STATUS reads %h with the output stalled mid-job and both contexts busy, expected 00000007", data));
    end_hold = 1'b0;

    // random bursts for the rest
    end_burst = 200;
    end_ready_pct = 50;
    finish_and_check(first);
    wait_accepted(third);
    finish_and_check(second);
    end_burst = 0;
    end_ready_pct = 10;
    finish_and_check(third);
    wait_idle();
    expect_counters("after backpressure");
    expect_compressions("after backpressure");
    expect_status(32'd0, "after backpressure");
  endtask

  // ----------------------------------------------------------------
  // Test: malformed descriptors
  // ----------------------------------------------------------------

  int drop_checks_open = 0;

  // LAST_JOB is read after each drop and must still name the last job counted.
  task automatic check_drops(job_list_t drops);
    logic [31:0] expected;
    hbs_access   read;
    foreach (drops[k]) begin
      wait_accepted(drops[k]);
      expected = count_last_job;
      read = queue_access(1'b0, ADDR_LAST_JOB, 32'd0);
      wait_access(read);
      if (last_count_cycle >= read.start_core_cycle)
        fail($sformatf("%s: a job was counted while LAST_JOB was read after the drop", drops[k].name));
      else if (read.read_data !== expected)
        fail($sformatf("%s: LAST_JOB reads %h after the malformed descriptor (op %0d, job_id %04h), expected %h",
                       drops[k].name, read.read_data, drops[k].op(), drops[k].job_id(), expected));
    end
    drop_checks_open--;
  endtask

  task automatic test_malformed();
    job_list_t   jobs;
    job_list_t   drops;
    hbs_job      base;
    hbs_job      bad;
    hbs_job      good;
    hbs_job      keygen;
    hbs_job      job;
    logic [31:0] data;

    // model case: op 3, short and long, each before a key generation
    jobs = load_case("malformed");
    foreach (jobs[k]) begin
      job = jobs[k].copy(jobs[k].name);
      submit(job);
      if (!job.well_formed)
        drops.push_back(job);
    end
    drop_checks_open++;
    fork
      check_drops(drops);
    join_none
    wait_idle(150000);
    wait (drop_checks_open == 0);
    expect_counters("after the malformed case");
    expect_compressions("after the malformed case");
    expect_status(32'h0000_0100, "after the malformed case");

    // dropped flag: write 0 leaves it, write 1 clears it
    write_register(ADDR_STATUS, 32'hFFFF_FEFF);
    expect_status(32'h0000_0100, "after writing 0 to STATUS bit 8");
    write_register(ADDR_STATUS, 32'h0000_0100);
    expect_status(32'h0000_0000, "after writing 1 to STATUS bit 8");

    // bench variants around a verification
    base   = load_job("verify_zero");
    keygen = load_job("keygen_a");

    drops.delete();
    bad = base.copy("verify op 3", 16'h6101);
    bad.beats[0][63:62] = 2'd3;
    submit_malformed(bad);
    drops.push_back(bad);

    bad = new("single beat");
    bad.beats.push_back({1'b1, base.beats[0][63:0]});
    submit_malformed(bad);
    drops.push_back(bad);

    // job_last missing, so the next descriptor is taken into this one
    bad = base.copy("verify without job_last", 16'h6103);
    bad.beats[278][64] = 1'b0;
    foreach (keygen.beats[k])
      bad.beats.push_back(keygen.beats[k]);
    submit_malformed(bad);
    drops.push_back(bad);

    bad = keygen.copy("sign header on a key generation body", 16'h6104);
    bad.beats[0][63:62] = 2'd1;
    submit_malformed(bad);
    drops.push_back(bad);

    good = base.copy("verify after malformed", 16'h6105);
    submit(good);
    drop_checks_open++;
    fork
      check_drops(drops);
    join_none

    finish_and_check(good, 60000);
    wait_idle();
    wait (drop_checks_open == 0);
    expect_counters("after the bench variants");
    expect_compressions("after the bench variants");
    read_register(ADDR_STATUS, data);
    if (data !== 32'h0000_0100)
      fail($sformatf("STATUS reads %h after the bench variants, expected 00000100", data));
  endtask

  // ----------------------------------------------------------------
  // Test: register port
  // ----------------------------------------------------------------

  task automatic test_registers();
    hbs_job      job;
    hbs_job      bad;
    hbs_access   write;
    hbs_access   read;
    hbs_access   burst[$];
    hbs_access   behind[2];
    string       place;
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0]  unmapped[9];

    unmapped = '{8'h08, 8'h0C, 8'h34, 8'h38, 8'h3C, 8'h40, 8'h80, 8'hC4, 8'hFC};

    // reset values and unmapped addresses
    expect_reset_values("after power-up");
    foreach (unmapped[k]) begin
      write_register(unmapped[k], 32'hFFFF_FFFF);
      expect_register(unmapped[k], 32'd0, "unmapped address");
    end
    expect_register(ADDR_SCRATCH, 32'd0, "SCRATCH after writes to unmapped addresses");

    // SCRATCH patterns, byte address bits 1:0 ignored
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      write_register(ADDR_SCRATCH, 32'd1 << bit_index);
      expect_register(ADDR_SCRATCH, 32'd1 << bit_index, "SCRATCH walking one");
    end
    for (int k = 0; k < 8; k++) begin
      value = $urandom;
      write_register(ADDR_SCRATCH | 8'(k % 4), value);
      expect_register(ADDR_SCRATCH | 8'((k + 1) % 4), value, "SCRATCH with address bits 1:0 set");
    end
    write_register(ADDR_SCRATCH, 32'hFFFF_FFFF);
    expect_register(ADDR_SCRATCH, 32'hFFFF_FFFF, "SCRATCH all ones");

    // writes to read-only registers are ignored
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_HSTATUS, 32'hFFFF_FFFF);
    write_register(ADDR_STATUS, 32'hFFFF_FEFF);
    write_register(ADDR_JOBS_IN, 32'hFFFF_FFFF);
    write_register(ADDR_JOBS_OUT, 32'hFFFF_FFFF);
    write_register(ADDR_JOBS_DROPPED, 32'hFFFF_FFFF);
    write_register(ADDR_COMPRESSIONS, 32'hFFFF_FFFF);
    write_register(ADDR_LAST_CYCLES, 32'hFFFF_FFFF);
    write_register(ADDR_LAST_JOB, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_HSTATUS, 32'd0, "HSTATUS after a write");
    expect_status(32'd0, "after a write to STATUS");
    expect_counters("after writes to the counters");
    expect_compressions("after writes to the counters");

    // hold intake
    write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
    intake_hold = 1'b1;
    expect_register(ADDR_CONTROL, 32'h0000_0001, "CONTROL after writing all ones");
    job = load_job("verify_zero", 'h5101);
    submit(job);
    wait_cycles(600);
    if (job.started)
      fail("descriptor taken while CONTROL hold is set");
    expect_status(32'd0, "while the intake is held");
    intake_hold = 1'b0;
    write_register(ADDR_CONTROL, 32'd0);
    wait_accepted(job, 2000);
    expect_register(ADDR_JOBS_IN, 32'd1, "JOBS_IN with one job in flight");
    expect_register(ADDR_JOBS_OUT, 32'd0, "JOBS_OUT with one job in flight");
    read_register(ADDR_STATUS, data);
    if (data[31:3] !== '0 || data[8] !== 1'b0 || !(data[1:0] == 2'b01 || data[1:0] == 2'b10))
      fail($sformatf("STATUS reads %h with one job computing, expected one context busy", data));

    // back-to-back burst of every register
    for (int k = 0; k < 24; k++) begin
      case (k % 6)
        0: burst.push_back(queue_access(1'b0, ADDR_ID, 32'd0));
        1: burst.push_back(queue_access(1'b0, ADDR_SCRATCH, 32'd0));
        2: burst.push_back(queue_access(1'b0, ADDR_HSTATUS, 32'd0));
        3: burst.push_back(queue_access(1'b1, ADDR_SCRATCH, 32'(k)));
        4: burst.push_back(queue_access(1'b0, ADDR_JOBS_IN, 32'd0));
        default: burst.push_back(queue_access(1'b0, 8'($urandom_range(63) * 4), 32'd0));
      endcase
    end
    foreach (burst[k]) begin
      wait_access(burst[k]);
      if (k % 6 == 1 && k > 1 && burst[k].read_data !== 32'(k - 4))
        fail($sformatf("SCRATCH reads %h in a burst, expected %h", burst[k].read_data, 32'(k - 4)));
    end

    finish_and_check(job);
    wait_idle();
    expect_counters("after one verification");
    expect_compressions("after one verification");
    expect_status(32'd0, "after one verification");
    write_register(ADDR_LAST_JOB, 32'h0000_0000);
    write_register(ADDR_LAST_JOB | 8'h3, 32'h0003_FFFF);
    expect_register(ADDR_LAST_JOB, count_last_job, "LAST_JOB after writes");

    // dropped flag and its clear
    bad = new("single beat op 3");
    bad.beats.push_back({1'b1, 2'd3, 14'd0, 16'h5102, 32'd0});
    submit_malformed(bad);
    wait_idle();
    expect_status(32'h0000_0100, "after a malformed descriptor");
    expect_counters("after a malformed descriptor");
    write_register(ADDR_STATUS, 32'h0000_00FF);
    expect_status(32'h0000_0100, "after writing 0 to STATUS bit 8");
    write_register(ADDR_STATUS, 32'h0000_0100);
    expect_status(32'h0000_0000, "after writing 1 to STATUS bit 8");

    // clear counters, SCRATCH kept
    write_register(ADDR_SCRATCH, 32'hDEAD_BEEF);
    write_register(ADDR_CONTROL, 32'h0000_0002);
    count_in = 0;
    count_out = 0;
    count_dropped = 0;
    count_compressions = 0;
    count_last_cycles = 0;
    count_last_job = '0;
    expect_register(ADDR_CONTROL, 32'd0, "CONTROL after a clear");
    expect_counters("after a clear");
    expect_compressions("after a clear");
    expect_register(ADDR_SCRATCH, 32'hDEAD_BEEF, "SCRATCH after a clear");

    // clear during a job, which then counts only what follows
    job = load_job("verify_zero", 'h5103);
    submit(job);
    wait_accepted(job);
    data = 0;
    while (data < 32'd200)
      read_register(ADDR_COMPRESSIONS, data);
    if (job.out_index > 1)
      fail("verification chain ends started before 200 compressions");
    write_register(ADDR_CONTROL, 32'h0000_0002);
    count_in = 0;
    read_register(ADDR_COMPRESSIONS, data);
    if (data > 32'd40)
      fail($sformatf("COMPRESSIONS reads %0d just after a clear", data));
    finish_and_check(job);
    wait_idle();
    expect_counters("after a clear during a job");
    read_register(ADDR_COMPRESSIONS, data);
    if (data == 32'd0 || data >= 32'(job.compressions))
      fail($sformatf("COMPRESSIONS reads %0d after a clear during a job of %0d", data, job.compressions));

    // clears in a descriptor and in an output, LAST_CYCLES still from the first beat
    for (int k = 0; k < 2; k++) begin
      place = k == 0 ? "descriptor" : "output";
      job = load_job("verify_zero", 'h5104 + k);
      submit(job);
      if (k == 0) begin
        while (!(job_current == job && job_beat >= 100)) @(negedge clk);
        job_idle_pct = 100;
      end else begin
        while (job.out_index < 100) @(negedge clk);
        end_hold = 1'b1;
      end
      write_register(ADDR_CONTROL, 32'h0000_0002);
      if (job.accepted !== 1'(k) || job.finished)
        fail($sformatf("%s: clear not placed in the %s", job.name, place));
      count_in = 0;
      count_out = 0;
      count_dropped = 0;
      count_last_cycles = 0;
      count_last_job = '0;
      job_idle_pct = 0;
      end_hold = 1'b0;
      finish_and_check(job);
      wait_idle();
      expect_counters({"after a clear in the ", place});
    end

    // core register access during a core reset
    repeat (2) @(negedge host_clk);
    #(phase(HOST_PERIOD));
    core_reset_assert();
    repeat (3) @(negedge host_clk);
    read = queue_access(1'b0, ADDR_HSTATUS, 32'd0);
    void'(queue_access(1'b0, ADDR_ID, 32'd0));
    wait_access(read);
    if (read.read_data !== 32'd1)
      fail($sformatf("HSTATUS reads %h during a core reset, expected 00000001", read.read_data));
    write = queue_access(1'b1, ADDR_SCRATCH, 32'h0BAD_F00D);
    behind[0] = queue_access(1'b0, ADDR_HSTATUS, 32'd0);
    behind[1] = queue_access(1'b0, ADDR_ID, 32'd0);
    #(300.0 + real'($urandom_range(200)));
    if (write.done)
      fail("core register write acknowledged during a core reset");
    core_reset_release();
    wait_access(write);
    if (write.ack_time < core_out_time || core_out_time < core_rise_time)
      fail("core register write acknowledged before the core left reset");

    // host registers queued behind the held write wait with it
    foreach (behind[k]) begin
      wait_access(behind[k]);
      if (!behind[k].done || !write.done || behind[k].start_time < write.ack_time)
        fail($sformatf("host register %02h queued behind a held core write was answered before the write",
                       behind[k].address));
    end
    expect_register(ADDR_SCRATCH, 32'h0BAD_F00D, "write made during a core reset");
    expect_register(ADDR_STATUS, 32'd0, "STATUS after a core reset");
    expect_counters("after a core reset");
    expect_compressions("after a core reset");
    repeat (4) @(negedge host_clk);
    expect_register(ADDR_HSTATUS, 32'd0, "HSTATUS after a core reset");
  endtask

  // ----------------------------------------------------------------
  // Test: clears and reads around the counting cycle
  // ----------------------------------------------------------------

  // The core's access cycle cannot be seen at the ports. Both clocks
  // return to the same phase every lock_period host cycles, so an access
  // started in a host cycle of one phase is always performed access_delay
  // clk cycles after its start. The bench measures that delay with JOBS_OUT
  // reads against held last beats, since JOBS_OUT counts a job COUNT_DELAY
  // cycles after its last beat, and places the LAST_JOB reads and the
  // clears by it.
  int     lock_period  = 0;
  int     lock_cycles  = 0;
  longint lock_host    = -1;
  longint lock_core    = -1;
  int     access_delay = -1;
  int     access_span  = -1;

  hbs_job counting_base;
  hbs_job counting_jobs[$];
  int     counting_count = 0;

  function automatic bit find_lock_period();
    real    span;
    longint cycles;
    for (int n = 1; n <= 4000; n++) begin
      span = real'(n) * HOST_PERIOD;
      cycles = longint'(span / clk_period);
      if (span - real'(cycles) * clk_period < 0.0005 && real'(cycles) * clk_period - span < 0.0005) begin
        lock_period = n;
        lock_cycles = int'(cycles);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Jobs are submitted after each aligned access, so that no descriptor
  // arrives near a clear. Every second job_id is inverted, so that every
  // job_id bit of LAST_JOB is seen at 0 and at 1 and changes between jobs.
  task automatic top_up_counting();
    hbs_job      job;
    logic [15:0] job_id;
    while (counting_jobs.size() < 2) begin
      counting_count++;
      job_id = 16'h7C00 + 16'(counting_count);
      if (counting_count % 2 == 0)
        job_id = ~job_id;
      job = counting_base.copy($sformatf("verify_zero.%0d", counting_count), int'(job_id));
      submit(job);
      counting_jobs.push_back(job);
    end
  endtask

  // Next job, once its last output beat waits on the port
  task automatic held_job(output hbs_job job);
    longint limit;
    job = counting_jobs.pop_front();
    limit = cycle + 60000;
    while (!(out_queue.size() > 0 && out_queue[0] == job && job.out_index == OUTPUT_BEATS - 1 && end_waiting)) begin
      @(negedge clk);
      if (cycle > limit || job.cancelled) begin
        fail($sformatf("%s: last output beat not held within 60000 cycles", job.name));
        job = null;
        return;
      end
    end
  endtask

  // Next host cycle of the locked phase, at least 16 cycles ahead, and its clk cycle
  function automatic void locked_start(output longint host, output longint core);
    host = lock_host + (host_cycle + 16 - lock_host + lock_period - 1) / lock_period * lock_period;
    core = lock_core + (host - lock_host) / lock_period * lock_cycles;
  endfunction

  // Starts access in the next host cycle of the locked phase and transfers
  // the held last beat of job offset clk cycles after the access's start.
  task automatic aligned(hbs_job job, hbs_access access, longint offset, output bit reached);
    longint host;
    longint core;
    longint release_cycle;
    locked_start(host, core);
    release_cycle = core + offset;
    last_release = release_cycle;
    access.earliest = host;
    access_queue.push_back(access);
    wait_access(access);
    wait_finished(job, 20000);
    last_release = -1;
    reached = access.done && access.start_cycle == host && access.start_core_cycle == core &&
              job.finished && job.last_out_cycle == release_cycle;
    if (!reached)
      fail($sformatf("%s: alignment not reached, access started in host cycle %0d and clk cycle %0d (planned %0d and %0d), last beat in cycle %0d (planned %0d)",
                     job.name, access.start_cycle, access.start_core_cycle, host, core,
                     job.finished ? job.last_out_cycle : -1, release_cycle));
  endtask

  // Largest offset of the last beat at which JOBS_OUT still reads the new
  // count is access_delay - COUNT_DELAY - 1.
  task automatic find_access_delay();
    hbs_access   access;
    hbs_job      job;
    longint      span;
    longint      newest;
    longint      oldest;
    longint      offset;
    bit          seen_new;
    bit          seen_old;
    bit          reached;

    if (!find_lock_period()) begin
      fail($sformatf("clk at %0.3f ns and host_clk never return to the same phase", clk_period));
      return;
    end
    access = new(1'b0, ADDR_SCRATCH, 32'd0);
    access.earliest = host_cycle + 16;
    access_queue.push_back(access);
    wait_access(access);
    lock_host = access.start_cycle;
    lock_core = access.start_core_cycle;
    span = access.ack_core_cycle - access.start_core_cycle;

    // The access lies between its start and its acknowledge, so the bounds
    // need no probe.
    newest = -(COUNT_DELAY + 1);
    oldest = span - COUNT_DELAY;
    seen_new = 1'b0;
    seen_old = 1'b0;
    while (oldest - newest > 1) begin
      offset = (newest + oldest) / 2;
      held_job(job);
      if (job == null)
        return;
      access = new(1'b0, ADDR_JOBS_OUT, 32'd0);
      aligned(job, access, offset, reached);
      if (!reached)
        return;
      top_up_counting();
      if (access.read_data === 32'(count_out)) begin
        newest = offset;
        seen_new = 1'b1;
      end else if (access.read_data === 32'(count_out - 1)) begin
        oldest = offset;
        seen_old = 1'b1;
      end else begin
        fail($sformatf("JOBS_OUT reads %0d with the last beat %0d cycles after the read's start, expected %0d or %0d",
                       access.read_data, offset, count_out - 1, count_out));
        return;
      end
    end
    if (!seen_new || !seen_old) begin
      fail($sformatf("JOBS_OUT changes outside the access window of %0d clk cycles (read new up to offset %0d, old from %0d)",
                     span, newest, oldest));
      return;
    end
    access_delay = int'(newest) + COUNT_DELAY + 1;
    access_span = int'(span);
    note($sformatf("core access %0d clk cycles after the start cycle, lock every %0d host cycles, acknowledge after %0d",
                   access_delay, lock_period, span));
  endtask

  // JOBS_OUT, LAST_CYCLES, LAST_JOB and JOBS_OUT back to back from the
  // locked phase. The held last beat leaves offset clk cycles after the
  // first read's start, or stays held when offset is negative.
  hbs_access pair_reads[4];

  task automatic read_pair(longint offset, output longint core);
    logic [7:0] addresses[4];
    longint     host;
    addresses = '{ADDR_JOBS_OUT, ADDR_LAST_CYCLES, ADDR_LAST_JOB, ADDR_JOBS_OUT};
    locked_start(host, core);
    last_release = offset < 0 ? -1 : core + offset;
    foreach (pair_reads[k]) begin
      pair_reads[k] = new(1'b0, addresses[k], 32'd0);
      if (k == 0)
        pair_reads[k].earliest = host;
      access_queue.push_back(pair_reads[k]);
    end
    foreach (pair_reads[k])
      wait_access(pair_reads[k]);
    if (pair_reads[0].start_cycle != host || pair_reads[0].start_core_cycle != core)
      fail($sformatf("pair reads: alignment not reached, first read started in host cycle %0d and clk cycle %0d (planned %0d and %0d)",
                     pair_reads[0].start_cycle, pair_reads[0].start_core_cycle, host, core));
  endtask

  // Software takes the pair only when both JOBS_OUT reads agree.
  task automatic check_pair(string what, logic [31:0] expected[4]);
    bit    taken;
    string outcome;
    taken = pair_reads[0].read_data === pair_reads[3].read_data;
    foreach (pair_reads[k])
      if (pair_reads[k].read_data !== expected[k])
        fail($sformatf("%s: read %0d of the pair (register %02h) reads %h, expected %h", what, k,
                       pair_reads[k].address, pair_reads[k].read_data, expected[k]));
    if (taken != (expected[0] == expected[3]))
      fail($sformatf("%s: JOBS_OUT reads %0d before and %0d after the pair", what, pair_reads[0].read_data,
                     pair_reads[3].read_data));
    outcome = taken ? "taken" : "discarded";
    note($sformatf("%s: JOBS_OUT %0d and %0d, LAST_CYCLES %0d, LAST_JOB %h, pair %s", what,
                   pair_reads[0].read_data, pair_reads[3].read_data, pair_reads[1].read_data,
                   pair_reads[2].read_data, outcome));
  endtask

  task automatic test_counting();
    hbs_job      job;
    hbs_access   access;
    logic [31:0] previous;
    logic [31:0] expected;
    logic [31:0] pair[4];
    longint      starts[4];
    longint      first_core;
    longint      count_at;
    longint      host;
    longint      core;
    longint      fall;
    longint      fall_host;
    int          offsets[3];
    string       outcome;
    bit          reached;

    counting_base = load_job("verify_zero");
    last_hold = 1'b1;
    top_up_counting();
    find_access_delay();
    if (access_delay < 0) begin
      last_hold = 1'b0;
      return;
    end

    // LAST_JOB read in the counting cycle and in the cycle after
    for (int ahead = COUNT_DELAY; ahead <= COUNT_DELAY + 1; ahead++) begin
      held_job(job);
      if (job == null)
        break;
      previous = count_last_job;
      access = new(1'b0, ADDR_LAST_JOB, 32'd0);
      aligned(job, access, access_delay - ahead, reached);
      if (!reached)
        break;
      expected = ahead == COUNT_DELAY ? previous : job.last_job();
      if (access.read_data !== expected)
        fail($sformatf("%s: LAST_JOB read %0d cycles after the last beat reads %h, expected %h",
                       job.name, ahead, access.read_data, expected));
      top_up_counting();
    end

    // LAST_CYCLES and LAST_JOB between two JOBS_OUT reads, once with the
    // last beat held and once with the job counted between the two
    held_job(job);
    if (job != null) begin
      pair[0] = 32'(count_out);
      pair[1] = 32'(count_last_cycles);
      pair[2] = count_last_job;
      pair[3] = 32'(count_out);
      read_pair(-1, first_core);
      check_pair("pair with no job counted", pair);
      foreach (pair_reads[k])
        starts[k] = pair_reads[k].start_core_cycle - first_core;
      count_at = pair_reads[1].ack_core_cycle - first_core;

      pair[2] = job.last_job();
      pair[3] = 32'(count_out + 1);
      read_pair(count_at - COUNT_DELAY, first_core);
      wait_finished(job, 20000);
      last_release = -1;
      foreach (pair_reads[k])
        if (pair_reads[k].start_core_cycle - first_core != starts[k])
          fail($sformatf("pair reads: read %0d started %0d clk cycles after the first, %0d before", k,
                         pair_reads[k].start_core_cycle - first_core, starts[k]));
      if (!job.finished || job.last_out_cycle != first_core + count_at - COUNT_DELAY)
        fail($sformatf("%s: last beat not in cycle %0d for the pair reads", job.name, first_core + count_at - COUNT_DELAY));
      else
        check_pair("pair with a job counted between", pair);
      top_up_counting();
    end

    // clear in the last beat's cycle, in the cycle after and in the counting cycle
    for (int ahead = 0; ahead <= COUNT_DELAY; ahead++) begin
      held_job(job);
      if (job == null)
        break;
      access = new(1'b1, ADDR_CONTROL, 32'h0000_0002);
      aligned(job, access, access_delay - ahead, reached);
      if (!reached)
        break;
      count_in = 0;
      count_dropped = 0;
      count_out = ahead < COUNT_DELAY ? 1 : 0;
      count_last_job = ahead < COUNT_DELAY ? job.last_job() : '0;
      count_last_cycles = ahead < COUNT_DELAY ? job.cycles() : 0;
      expect_counters($sformatf("%s, clear %0d cycles after the last beat", job.name, ahead));
      top_up_counting();
    end

    last_hold = 1'b0;
    while (counting_jobs.size() > 0)
      finish_and_check(counting_jobs.pop_front());
    wait_idle();
    expect_counters("after the clears");
    expect_status(32'd0, "after the clears");

    // The clears fell while another job computed, so COMPRESSIONS is known
    // again only after a clear on the idle engine.
    write_register(ADDR_CONTROL, 32'h0000_0002);
    count_in = 0;
    count_out = 0;
    count_compressions = 0;
    count_last_cycles = 0;
    count_last_job = '0;
    expect_counters("after a clear on the idle engine");
    expect_compressions("after a clear on the idle engine");

    // LAST_JOB read with rst_n falling in the cycle that performs it, in
    // the cycle after, and shortly before the acknowledge reaches the port
    offsets = '{0, 1, access_span - access_delay - 4};
    foreach (offsets[k]) begin
      job = counting_base.copy($sformatf("verify_zero.r%0d", k), k % 2 == 0 ? 'h7E01 + k : ~('h7E01 + k) & 'hFFFF);
      submit(job);
      finish_and_check(job);
      wait_idle();
      previous = count_last_job;
      locked_start(host, core);
      access = new(1'b0, ADDR_LAST_JOB, 32'd0);
      access.earliest = host;
      access_queue.push_back(access);
      fall = core + access_delay + offsets[k];
      while (cycle < fall)
        @(negedge clk);
      if (!access.started || access.start_core_cycle != core || access.done) begin
        fail($sformatf("LAST_JOB read against a core reset: alignment not reached, read started in clk cycle %0d (planned %0d), done %0d",
                       access.start_core_cycle, core, access.done));
        break;
      end
      #(clk_period / 4.0);
      fall_host = host_cycle;
      core_reset_assert();
      #(core_reset_min());
      core_reset_release();
      wait_access(access);
      if (access.done && access.ack_time < core_rise_time && offsets[k] <= 0) begin
        fail($sformatf("LAST_JOB read acknowledged in a core reset that fell %0d cycles after its access cycle, before the access",
                       offsets[k]));
      end else if (access.done && access.ack_time < core_rise_time && access.ack_host_cycle - fall_host <= 2) begin
        if (access.read_data !== previous)
          fail($sformatf("LAST_JOB read acknowledged early in a core reset %0d cycles after its access cycle reads %h, expected %h",
                         offsets[k], access.read_data, previous));
      end else if (access.done && access.ack_time > core_out_time && core_out_time > core_rise_time) begin
        if (access.read_data !== 32'd0)
          fail($sformatf("LAST_JOB read performed after a core reset %0d cycles after its access cycle reads %h, expected 0",
                         offsets[k], access.read_data));
      end else if (access.done) begin
        fail($sformatf("LAST_JOB read acknowledged %0d host cycles into a core reset, after the first two",
                       access.ack_host_cycle - fall_host));
      end
      outcome = access.ack_time < core_rise_time ? "during the reset" : "after it";
      note($sformatf("LAST_JOB read, rst_n falling %0d cycles after its access cycle: %h, acknowledged %s", offsets[k],
                     access.read_data, outcome));
      wait_core_active();
    end
    expect_counters("after the resets around a LAST_JOB read");
  endtask

  // ----------------------------------------------------------------
  // Test: job cycles across the start stamp's wrap
  // ----------------------------------------------------------------

  // The stamp's upper half is 0 for the first 2^16 cycles after each core
  // reset, so the jobs start at +stamp_from, 40 cycles unless given, and
  // hbs_stamp_tb loads the stamp close to its wrap. Three verifications
  // 12,288 cycles short of a carry into a stamp bit see that bit at 0, at
  // the carry and at 1.
  longint stamp_from = 40;

  task automatic test_stamp();
    hbs_job job;
    job_idle_pct  = 0;
    end_ready_pct = 100;
    while (cycle < stamp_from)
      @(negedge clk);
    for (int k = 0; k < 3; k++) begin
      job = load_job("verify_zero", 'h7A01 + k);
      submit(job);
      finish_and_check(job);
    end
    wait_idle();
    expect_counters("after the jobs across the stamp's wrap");
  endtask

  // ----------------------------------------------------------------
  // Run selection and watchdog
  // ----------------------------------------------------------------

  bit configured = 1'b0;

  initial begin
    wait (configured);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    wait (configured);
    #(host_phase);
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  end

  initial begin
    wait (configured);
    #(real'(watchdog_cycles) * clk_period);
    $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles);
    $finish;
  end

  // Sign-off takes at most twelve runs, so a run may chain tests, named in
  // order and separated by commas.
  function automatic void split_names(string text, ref string names[$]);
    int first;
    first = 0;
    for (int k = 0; k <= text.len(); k++)
      if (k == text.len() || text[k] == ",") begin
        names.push_back(text.substr(first, k - 1));
        first = k + 1;
      end
  endfunction

  initial begin
    string start;
    string names[$];
    real   core_low;
    real   host_low;

    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.35;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("start=%s", start))
      start = "early";
    void'($value$plusargs("stamp_from=%d", stamp_from));
    void'($urandom(seed));
    host_phase = 0.5 + 9.0 * real'($urandom_range(1000)) / 1000.0;

    split_names(test_name, names);
    watchdog_cycles = 0;
    foreach (names[k])
      case (names[k])
        "workload":    watchdog_cycles += 90000;
        "overlap":     watchdog_cycles += 90000;
        "malformed":   watchdog_cycles += 150000;
        "both_resets": watchdog_cycles += 150000;
        "counting":    watchdog_cycles += 150000;
        "stamp":       watchdog_cycles += 80000 + stamp_from;
        default:       watchdog_cycles += 80000;
      endcase
    configured = 1'b1;

    note($sformatf("test %s, seed %0d, clk %0.3f ns, host_clk 20 ns at %0.3f ns phase",
                   test_name, seed, clk_period, host_phase));
    core_low = 200.0;
    host_low = 200.0;
    if (names[0] == "both_resets") begin
      core_low = core_reset_min();
      host_low = host_reset_min();
    end
    power_up(core_low, host_low);

    foreach (names[k])
      case (names[k])
        "workload":     test_workload();
        "sign":         test_sign();
        "verify":       begin test_schedule(); test_verify(); end
        "intake_wait":  test_intake_wait();
        "overlap":      test_overlap(start);
        "core_reset":   test_core_reset();
        "host_reset":   test_host_reset();
        "both_resets":  test_both_resets();
        "backpressure": test_backpressure();
        "malformed":    test_malformed();
        "registers":    test_registers();
        "counting":     test_counting();
        "stamp":        test_stamp();
        default:        fail($sformatf("unknown test %s", names[k]));
      endcase

    wait_cycles(50);
    if (out_queue.size() != 0 || job_current != null)
      fail("jobs still open at the end of the run");
    if (ready_low_run > 0)
      end_ready_wait();
    note($sformatf("job_ready waits within descriptors: %0d, %0d longer than one cycle, longest %0d cycles (%s)",
                   waits_total, waits_long, wait_longest, wait_longest_at));
    note($sformatf("test %s done at cycle %0d", test_name, cycle));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
