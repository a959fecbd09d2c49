// ------------------------------------------------------------------
// hbs_cluster_tb.sv   self-checking testbench of the hash cluster
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module hbs_cluster_tb;

  localparam int LANES       = hbs_pkg::LANES;
  localparam int SCAN_CHAINS = hbs_pkg::CLUSTER_SCAN_CHAINS;
  localparam int SLOTS       = 42;
  localparam int HELD_JOBS   = 2 * LANES;
  localparam int CREDIT_TURN = 3;
  localparam int SETTLE      = 160;
  localparam int STALL_LIMIT = 700;

  // ----------------------------------------------------------------
  // Clock, reset and ports
  // ----------------------------------------------------------------

  real         clk_period = 7.35;
  string       test_name  = "random";
  int unsigned seed       = 1;
  longint      cycle_limit;

  logic                   clk                = 1'b0;
  logic                   rst_n              = 1'b1;
  logic                   disp_valid         = 1'b0;
  logic [15:0]            disp_tag           = '0;
  logic [127:0]           disp_data          = '0;
  logic                   disp_credit;
  logic                   disp_buffer_credit;
  logic                   ret_valid;
  logic [15:0]            ret_tag;
  logic [255:0]           ret_data;
  logic                   ret_credit         = 1'b0;
  logic                   test_mode          = 1'b0;
  logic                   scan_en            = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in            = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  hbs_cluster dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .disp_valid         (disp_valid),
    .disp_tag           (disp_tag),
    .disp_data          (disp_data),
    .disp_credit        (disp_credit),
    .disp_buffer_credit (disp_buffer_credit),
    .ret_valid          (ret_valid),
    .ret_tag            (ret_tag),
    .ret_data           (ret_data),
    .ret_credit         (ret_credit),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // ----------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------

  longint cycle  = 0;
  int     errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL: stopped after %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  // ----------------------------------------------------------------
  // SHA-256 compression
  // ----------------------------------------------------------------

  localparam logic [31:0] ROUND_CONSTANTS [64] = '{
    32'h428a2f98, 32'h71374491, 32'hb5c0fbcf, 32'he9b5dba5, 32'h3956c25b, 32'h59f111f1, 32'h923f82a4, 32'hab1c5ed5,
    32'hd807aa98, 32'h12835b01, 32'h243185be, 32'h550c7dc3, 32'h72be5d74, 32'h80deb1fe, 32'h9bdc06a7, 32'hc19bf174,
    32'he49b69c1, 32'hefbe4786, 32'h0fc19dc6, 32'h240ca1cc, 32'h2de92c6f, 32'h4a7484aa, 32'h5cb0a9dc, 32'h76f988da,
    32'h983e5152, 32'ha831c66d, 32'hb00327c8, 32'hbf597fc7, 32'hc6e00bf3, 32'hd5a79147, 32'h06ca6351, 32'h14292967,
    32'h27b70a85, 32'h2e1b2138, 32'h4d2c6dfc, 32'h53380d13, 32'h650a7354, 32'h766a0abb, 32'h81c2c92e, 32'h92722c85,
    32'ha2bfe8a1, 32'ha81a664b, 32'hc24b8b70, 32'hc76c51a3, 32'hd192e819, 32'hd6990624, 32'hf40e3585, 32'h106aa070,
    32'h19a4c116, 32'h1e376c08, 32'h2748774c, 32'h34b0bcb5, 32'h391c0cb3, 32'h4ed8aa4a, 32'h5b9cca4f, 32'h682e6ff3,
    32'h748f82ee, 32'h78a5636f, 32'h84c87814, 32'h8cc70208, 32'h90befffa, 32'ha4506ceb, 32'hbef9a3f7, 32'hc67178f2
  };

  localparam logic [255:0] INITIAL_HASH = {
    32'h6a09e667, 32'hbb67ae85, 32'h3c6ef372, 32'ha54ff53a,
    32'h510e527f, 32'h9b05688c, 32'h1f83d9ab, 32'h5be0cd19
  };

  function automatic logic [31:0] rotate(logic [31:0] x, int n);
    return (x >> n) | (x << (32 - n));
  endfunction

  function automatic logic [255:0] compress(logic [255:0] state, logic [511:0] block);
    logic [31:0] schedule [64];
    logic [31:0] word [8];
    logic [31:0] t1;
    logic [31:0] t2;
    logic [255:0] result;

    for (int t = 0; t < 16; t++)
      schedule[t] = block[511 - 32 * t -: 32];
    for (int t = 16; t < 64; t++)
      schedule[t] = (rotate(schedule[t - 2], 17) ^ rotate(schedule[t - 2], 19) ^ (schedule[t - 2] >> 10))
                  + schedule[t - 7]
                  + (rotate(schedule[t - 15], 7) ^ rotate(schedule[t - 15], 18) ^ (schedule[t - 15] >> 3))
                  + schedule[t - 16];

    for (int k = 0; k < 8; k++)
      word[k] = state[255 - 32 * k -: 32];

    for (int t = 0; t < 64; t++) begin
      t1 = word[7] + (rotate(word[4], 6) ^ rotate(word[4], 11) ^ rotate(word[4], 25))
         + ((word[4] & word[5]) ^ (~word[4] & word[6])) + ROUND_CONSTANTS[t] + schedule[t];
      t2 = (rotate(word[0], 2) ^ rotate(word[0], 13) ^ rotate(word[0], 22))
         + ((word[0] & word[1]) ^ (word[0] & word[2]) ^ (word[1] & word[2]));
      word[7] = word[6];
      word[6] = word[5];
      word[5] = word[4];
      word[4] = word[3] + t1;
      word[3] = word[2];
      word[2] = word[1];
      word[1] = word[0];
      word[0] = t1 + t2;
    end

    for (int k = 0; k < 8; k++)
      result[255 - 32 * k -: 32] = state[255 - 32 * k -: 32] + word[k];
    return result;
  endfunction

  // The one-block message "abc" of FIPS 180-4
  function automatic void check_reference();
    logic [511:0] block;
    block = {32'h61626380, 448'd0, 32'h00000018};
    if (compress(INITIAL_HASH, block) !== 256'hba7816bf8f01cfea414140de5dae2223b00361a396177a9cb410ff61f20015ad)
      fail("bench compression function gives a wrong digest of \"abc\"");
  endfunction

  // ----------------------------------------------------------------
  // Jobs
  // ----------------------------------------------------------------

  typedef struct {
    int           serial;
    logic [15:0]  tag;
    logic [127:0] beats [6];
    logic [255:0] result;
  } job_t;

  int   job_serial = 0;
  job_t expected [$];

  // A tag with legal fields: context, type 0 to 6, chain 0 to 66, hash
  // address 0 to 14 and the spare bit 0
  function automatic job_t random_job();
    job_t         job;
    logic [255:0] state;
    logic [511:0] block;

    job.serial = job_serial++;
    job.tag    = {1'($urandom_range(0, 1)), 3'($urandom_range(0, 6)), 7'($urandom_range(0, 66)),
                  4'($urandom_range(0, 14)), 1'b0};
    for (int k = 0; k < 8; k++)
      state[32 * k +: 32] = $urandom();
    for (int k = 0; k < 16; k++)
      block[32 * k +: 32] = $urandom();
    job.beats[0] = state[255:128];
    job.beats[1] = state[127:0];
    for (int k = 0; k < 4; k++)
      job.beats[2 + k] = block[511 - 128 * k -: 128];
    job.result = compress(state, block);
    return job;
  endfunction

  // ----------------------------------------------------------------
  // Reset state seen from the bench
  // ----------------------------------------------------------------

  // The cluster leaves reset after the second edge that follows the rise
  // of rst_n, so a beat offered before that edge must be ignored.
  int release_edges = 0;
  int low_edges     = 0;
  int resets        = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      release_edges = 0;
      low_edges     = low_edges + 1;
    end else begin
      low_edges = 0;
      if (release_edges < 1000)
        release_edges = release_edges + 1;
    end
  end

  function automatic bit cluster_in_reset();
    return rst_n !== 1'b1 || release_edges < 2;
  endfunction

  // ----------------------------------------------------------------
  // Stimulus and checker state
  // ----------------------------------------------------------------

  // Dispatch
  int     slot_credits      = SLOTS;
  bit     buffer_credit     = 1'b1;
  int     beat_index        = 6;
  job_t   sending;
  int     jobs_to_send      = 0;
  int     gap_min           = 0;
  int     gap_max           = 0;
  int     gap_left          = 0;
  int     outstanding_limit = 1000;
  longint last_beat_cycle   = 0;
  int     jobs_sent         = 0;

  // Return
  int     credit_delay_max  = 8;
  int     cluster_credit    = 1;
  longint credit_pulses [$];
  longint credit_arrivals [$];
  longint last_pulse_cycle  = 0;
  longint last_result_cycle = 0;
  bit     hold_request      = 1'b0;
  int     hold_length       = 0;
  bit     holding           = 1'b0;
  longint hold_release      = 0;
  int     drain_left        = 0;
  int     results           = 0;
  int     holds             = 0;
  int     drains            = 0;
  bit     result_held       = 1'b0;
  logic [15:0]  held_tag;
  logic [255:0] held_data;

  event   result_seen;

  // ----------------------------------------------------------------
  // Port process
  // ----------------------------------------------------------------

  // Outputs are sampled and inputs driven on the falling edge, so every
  // input is stable around the rising edge that registers it.
  always @(negedge clk) clock_step();

  function automatic void clock_step();
    cycle++;
    if (cluster_in_reset()) begin
      reset_step();
      return;
    end
    check_credits();
    check_result();
    drive_return();
    drive_dispatch();
    check_progress();
  endfunction

  // ----------------------------------------------------------------
  // Reset window
  // ----------------------------------------------------------------

  // Every beat and credit offered in reset is junk that the cluster must
  // drop. The last cycle before release always offers a beat.
  function automatic void reset_step();
    if (low_edges >= 1 || rst_n === 1'b1) begin
      if (ret_valid !== 1'b0 || disp_credit !== 1'b0 || disp_buffer_credit !== 1'b0)
        fail($sformatf("control output active in reset: ret_valid %b disp_credit %b disp_buffer_credit %b",
                       ret_valid, disp_credit, disp_buffer_credit));
    end

    expected.delete();
    credit_pulses.delete();
    credit_arrivals.delete();
    slot_credits   = SLOTS;
    buffer_credit  = 1'b1;
    cluster_credit = 1;
    beat_index     = 6;
    gap_left       = 0;
    holding        = 1'b0;
    drain_left     = 0;
    result_held    = 1'b0;

    disp_valid = (rst_n === 1'b1 && release_edges == 1) ? 1'b1 : 1'($urandom_range(0, 1));
    disp_tag   = 16'($urandom());
    disp_data  = {$urandom(), $urandom(), $urandom(), $urandom()};
    ret_credit = 1'($urandom_range(0, 1));

    last_result_cycle = cycle;
    last_pulse_cycle  = cycle;
  endfunction

  // ----------------------------------------------------------------
  // Credits from the queue
  // ----------------------------------------------------------------

  function automatic void check_credits();
    if (disp_credit === 1'b1) begin
      slot_credits++;
      if (slot_credits > SLOTS) begin
        fail($sformatf("slot credit returned beyond the %0d held at reset", SLOTS));
        slot_credits = SLOTS;
      end
    end else if (disp_credit !== 1'b0) begin
      fail("disp_credit unknown");
    end

    if (disp_buffer_credit === 1'b1) begin
      if (buffer_credit)
        fail("buffer credit returned while the bench holds it");
      else if (beat_index < 6)
        fail($sformatf("buffer credit returned after beat %0d of job %0d", beat_index - 1, sending.serial));
      buffer_credit = 1'b1;
    end else if (disp_buffer_credit !== 1'b0) begin
      fail("disp_buffer_credit unknown");
    end
  endfunction

  // ----------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------

  function automatic void check_result();
    job_t job;

    while (credit_arrivals.size() > 0 && credit_arrivals[0] <= cycle) begin
      void'(credit_arrivals.pop_front());
      cluster_credit++;
    end

    if (ret_valid === 1'b1) begin
      results++;
      last_result_cycle = cycle;
      if (cluster_credit == 0)
        fail("result sent without the return credit");
      else
        cluster_credit--;

      // A result that was complete when the credit came back leaves in the
      // third cycle after the pulse
      if (drain_left > 0) begin
        if (cycle != last_pulse_cycle + CREDIT_TURN)
          fail($sformatf("held result left %0d cycles after its credit, not %0d",
                         cycle - last_pulse_cycle, CREDIT_TURN));
        drain_left--;
      end

      if (expected.size() == 0) begin
        fail($sformatf("result with tag %h and no job outstanding", ret_tag));
      end else begin
        job = expected.pop_front();
        if (ret_tag !== job.tag)
          fail($sformatf("job %0d: tag %h, expected %h", job.serial, ret_tag, job.tag));
        if (ret_data !== job.result)
          fail($sformatf("job %0d: result %h, expected %h", job.serial, ret_data, job.result));
      end

      result_held = 1'b1;
      held_tag    = ret_tag;
      held_data   = ret_data;

      if (hold_request) begin
        hold_request = 1'b0;
        holding      = 1'b1;
        hold_release = cycle + hold_length;
        holds++;
      end else begin
        credit_pulses.push_back(cycle + $urandom_range(1, credit_delay_max));
      end
      -> result_seen;
    end else if (ret_valid !== 1'b0) begin
      fail("ret_valid unknown");
    end else if (result_held && (ret_tag !== held_tag || ret_data !== held_data)) begin
      fail("ret_tag or ret_data changed without ret_valid");
      result_held = 1'b0;
    end else if (drain_left > 0 && cluster_credit > 0) begin
      fail($sformatf("held result still missing %0d cycles after its credit, %0d of the drain left",
                     cycle - last_pulse_cycle, drain_left));
      drain_left = 0;
    end
  endfunction

  function automatic void pulse_credit();
    ret_credit       = 1'b1;
    last_pulse_cycle = cycle;
    credit_arrivals.push_back(cycle + CREDIT_TURN);
  endfunction

  // After a hold that outlasted every outstanding job, each of them must be
  // complete in its lane and leave at the pace of the credit
  function automatic void drive_return();
    ret_credit = 1'b0;
    if (holding && cycle >= hold_release) begin
      holding = 1'b0;
      pulse_credit();
      if (cycle - last_beat_cycle >= SETTLE && expected.size() > 0 && expected.size() <= HELD_JOBS) begin
        drain_left = expected.size();
        drains++;
      end
    end else if (credit_pulses.size() > 0 && credit_pulses[0] <= cycle) begin
      void'(credit_pulses.pop_front());
      pulse_credit();
    end
  endfunction

  // ----------------------------------------------------------------
  // Dispatch
  // ----------------------------------------------------------------

  function automatic void drive_dispatch();
    if (beat_index < 6) begin
      disp_valid      = 1'b1;
      disp_tag        = (beat_index == 0) ? sending.tag : 16'($urandom());
      disp_data       = sending.beats[beat_index];
      beat_index++;
      last_beat_cycle = cycle;
      return;
    end

    disp_valid = 1'b0;
    disp_tag   = 16'($urandom());
    disp_data  = {$urandom(), $urandom(), $urandom(), $urandom()};

    if (gap_left > 0) begin
      gap_left--;
    end else if (jobs_to_send > 0 && slot_credits > 0 && buffer_credit && expected.size() < outstanding_limit) begin
      sending = random_job();
      expected.push_back(sending);
      slot_credits--;
      buffer_credit = 1'b0;
      jobs_to_send--;
      jobs_sent++;
      gap_left   = $urandom_range(gap_min, gap_max);
      beat_index = 0;
      drive_dispatch();
    end
  endfunction

  // ----------------------------------------------------------------
  // Watchdogs
  // ----------------------------------------------------------------

  function automatic void check_progress();
    if (expected.size() > 0 && !holding && cycle - last_result_cycle > STALL_LIMIT
        && cycle - last_pulse_cycle > STALL_LIMIT) begin
      fail($sformatf("no result for %0d cycles with %0d jobs outstanding", STALL_LIMIT, expected.size()));
      last_result_cycle = cycle;
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      $finish;
    end
  endfunction

  // ----------------------------------------------------------------
  // Test steps
  // ----------------------------------------------------------------

  // Steps change the generator between edges, so the port process sees
  // each change from its next falling edge on.
  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic send_jobs(int count, int gap_low, int gap_high);
    @(posedge clk);
    gap_min      = gap_low;
    gap_max      = gap_high;
    jobs_to_send = count;
    wait (jobs_to_send == 0);
    @(posedge clk);
  endtask

  task automatic drain();
    @(posedge clk);
    wait (rst_n === 1'b1 && release_edges >= 2 && jobs_to_send == 0 && beat_index == 6 && expected.size() == 0
          && !holding && !hold_request && credit_pulses.size() == 0 && credit_arrivals.size() == 0);
    idle(30);
  endtask

  // At rest every credit is back at its reset count, and nothing moves
  task automatic rest_check(string where);
    drain();
    if (slot_credits != SLOTS || !buffer_credit || cluster_credit != 1)
      fail($sformatf("%s: credits at rest are %0d slots, buffer %0d, return %0d", where,
                     slot_credits, buffer_credit, cluster_credit));
    idle(40);
    if (slot_credits != SLOTS || !buffer_credit)
      fail($sformatf("%s: credit returned at rest", where));
  endtask

  // rst_n falls between edges, a quarter period after the falling edge, and
  // the control outputs must clear at once
  task automatic core_reset(int low_cycles, bit at_result);
    if (at_result)
      @(result_seen);
    else
      @(negedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
    resets++;
    #0.1;
    if (ret_valid !== 1'b0 || disp_credit !== 1'b0 || disp_buffer_credit !== 1'b0)
      fail("control output still active after rst_n fell");
    idle(low_cycles);
    @(negedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    wait (rst_n === 1'b1 && release_edges >= 2);
  endtask

  task automatic start_hold(int low, int high);
    outstanding_limit = HELD_JOBS;
    wait (expected.size() <= HELD_JOBS);
    @(posedge clk);
    hold_length  = $urandom_range(low, high);
    hold_request = 1'b1;
  endtask

  task automatic end_hold();
    wait (!hold_request && !holding);
    outstanding_limit = 1000;
  endtask

  // ----------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------

  // Credits come back one to eight cycles after each result
  task automatic random_test();
    send_jobs(60, 0, 0);
    rest_check("full queue");

    for (int episode = 0; episode < 16; episode++) begin
      case ($urandom_range(0, 3))
        0: send_jobs($urandom_range(10, 40), 0, 0);
        1: send_jobs($urandom_range(5, 15), 0, 40);
        2: idle($urandom_range(50, 300));
        default: send_jobs($urandom_range(3, 6), 70, 200);
      endcase
    end
    rest_check("random traffic");

    fork
      send_jobs(50, 0, 2);
    join_none
    idle($urandom_range(150, 400));
    core_reset($urandom_range(4, 10), 1'b0);
    wait (jobs_to_send == 0);
    rest_check("reset during a burst");

    fork
      send_jobs(30, 0, 10);
    join_none
    core_reset($urandom_range(4, 10), 1'b1);
    wait (jobs_to_send == 0);
    rest_check("reset at a result");
  endtask

  // The credit is withheld for long stretches, so lanes hold results and
  // wait at the feed-forward. No more than two jobs a lane are outstanding
  // then, which every lane can hold without blocking the claim rotation.
  task automatic hold_test();
    // Idle lanes that hold a result take new jobs
    start_hold(700, 700);
    send_jobs(1, 0, 0);
    wait (holding);
    send_jobs(LANES, 0, 0);
    idle(200);
    send_jobs(LANES, 0, 0);
    end_hold();
    rest_check("idle lanes holding results");

    for (int episode = 0; episode < 12; episode++) begin
      fork
        send_jobs($urandom_range(20, 40), 0, 4);
      join_none
      idle($urandom_range(20, 200));
      start_hold(70, 400);
      end_hold();
      wait (jobs_to_send == 0);
      fork
        send_jobs($urandom_range(2, 8), 0, 60);
      join_none
      start_hold(150, 500);
      end_hold();
      wait (jobs_to_send == 0);
    end
    rest_check("held results");

    fork
      send_jobs(12, 0, 0);
    join_none
    start_hold(300, 300);
    wait (holding);
    idle(150);
    core_reset($urandom_range(4, 10), 1'b0);
    outstanding_limit = 1000;
    wait (jobs_to_send == 0);
    rest_check("reset while holding");

    fork
      send_jobs(20, 0, 0);
    join_none
    core_reset($urandom_range(4, 10), 1'b1);
    wait (jobs_to_send == 0);
    rest_check("reset at a result");
  endtask

  // ----------------------------------------------------------------
  // Run selection
  // ----------------------------------------------------------------

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    cycle_limit = 120000;

    check_reference();

    #1.0;
    rst_n = 1'b0;
    idle(6);
    @(negedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    wait (rst_n === 1'b1 && release_edges >= 2);

    case (test_name)
      "random": random_test();
      "hold":   hold_test();
      default:  fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d jobs, %0d results, %0d holds, %0d drains, %0d resets in %0d cycles",
             test_name, jobs_sent, results, holds, drains, resets, cycle);
    if (errors == 0 && results > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
