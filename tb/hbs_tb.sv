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

    // job_ready may fall within a descriptor for single cycles only
    if (job_current != null && job_beat > 0 && !quiet && ready !== 1'b1) begin
      ready_low_run++;
      if (ready_low_run == 2)
        fail($sformatf("%s: job_ready low for two cycles in a row within the descriptor, at beat %0d",
                       job_current.name, job_beat));
    end else begin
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
      end
      job_beat++;
      job_offer = 1'b0;
      if (job_beat == job_current.beats.size()) begin
        job_current.accepted = 1'b1;
        count_in++;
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
    if (!busy && access_queue.size() > 0 && host_rst_n === 1'b1) begin
      access_current = access_queue.pop_front();
      access_current.started = 1'b1;
      access_current.start_time = $realtime;
      access_current.start_cycle = host_cycle;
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
  endfunction

  task automatic host_reset(real low_ns);
    host_reset_assert();
    #(low_ns);
    host_reset_release();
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
    held_write = queue_access(1'b1, ADDR_SCRATCH, 32'h5A5A_0002);
    #(120.0 + real'($urandom_range(200)));
    core_reset_release();
    wait_access(id_read);
    if (id_read.ack_time > core_rise_time)
      fail("host register read during a core reset was not answered before the release");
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
        wait_core_active();
        repeat (10) @(negedge host_clk);
        polling = 1'b0;
      end
    join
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
    #(core_reset_min() + real'($urandom_range(300)));
    end_hold = 1'b0;
    core_reset_release();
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

  task automatic test_malformed();
    job_list_t   jobs;
    hbs_job      base;
    hbs_job      bad;
    hbs_job      good;
    hbs_job      keygen;
    logic [31:0] data;

    // model case: op 3, short and long, each before a key generation
    jobs = load_case("malformed");
    foreach (jobs[k])
      submit(jobs[k].copy(jobs[k].name));
    wait_idle(150000);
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

    bad = base.copy("verify op 3", 16'h6101);
    bad.beats[0][63:62] = 2'd3;
    submit_malformed(bad);

    bad = new("single beat");
    bad.beats.push_back({1'b1, base.beats[0][63:0]});
    submit_malformed(bad);

    // job_last missing, so the next descriptor is taken into this one
    bad = base.copy("verify without job_last", 16'h6103);
    bad.beats[278][64] = 1'b0;
    foreach (keygen.beats[k])
      bad.beats.push_back(keygen.beats[k]);
    submit_malformed(bad);

    bad = keygen.copy("sign header on a key generation body", 16'h6104);
    bad.beats[0][63:62] = 2'd1;
    submit_malformed(bad);

    good = base.copy("verify after malformed", 16'h6105);
    submit(good);

    finish_and_check(good, 60000);
    wait_idle();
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
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0]  unmapped[8];

    unmapped = '{8'h08, 8'h0C, 8'h30, 8'h34, 8'h40, 8'h80, 8'hC4, 8'hFC};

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
    void'(queue_access(1'b0, ADDR_HSTATUS, 32'd0));
    #(300.0 + real'($urandom_range(200)));
    if (write.done)
      fail("core register write acknowledged during a core reset");
    core_reset_release();
    wait_access(write);
    if (write.ack_time < core_out_time || core_out_time < core_rise_time)
      fail("core register write acknowledged before the core left reset");
    expect_register(ADDR_SCRATCH, 32'h0BAD_F00D, "write made during a core reset");
    expect_register(ADDR_STATUS, 32'd0, "STATUS after a core reset");
    expect_counters("after a core reset");
    expect_compressions("after a core reset");
    repeat (4) @(negedge host_clk);
    expect_register(ADDR_HSTATUS, 32'd0, "HSTATUS after a core reset");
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

  initial begin
    string start;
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
    void'($urandom(seed));
    host_phase = 0.5 + 9.0 * real'($urandom_range(1000)) / 1000.0;

    case (test_name)
      "workload":    watchdog_cycles = 90000;
      "overlap":     watchdog_cycles = 90000;
      "malformed":   watchdog_cycles = 150000;
      "both_resets": watchdog_cycles = 150000;
      default:       watchdog_cycles = 80000;
    endcase
    configured = 1'b1;

    note($sformatf("test %s, seed %0d, clk %0.3f ns, host_clk 20 ns at %0.3f ns phase",
                   test_name, seed, clk_period, host_phase));
    core_low = 200.0;
    host_low = 200.0;
    if (test_name == "both_resets") begin
      core_low = core_reset_min();
      host_low = host_reset_min();
    end
    power_up(core_low, host_low);

    case (test_name)
      "workload":     test_workload();
      "sign":         test_sign();
      "verify":       test_verify();
      "overlap":      test_overlap(start);
      "core_reset":   test_core_reset();
      "host_reset":   test_host_reset();
      "both_resets":  test_both_resets();
      "backpressure": test_backpressure();
      "malformed":    test_malformed();
      "registers":    test_registers();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(50);
    if (out_queue.size() != 0 || job_current != null)
      fail("jobs still open at the end of the run");
    note($sformatf("test %s done at cycle %0d", test_name, cycle));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
