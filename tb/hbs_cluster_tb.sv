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

  function automatic job_t pack_job(logic [15:0] tag, logic [255:0] state, logic [511:0] block);
    job_t job;

    job.serial   = job_serial++;
    job.tag      = tag;
    job.beats[0] = state[255:128];
    job.beats[1] = state[127:0];
    for (int k = 0; k < 4; k++)
      job.beats[2 + k] = block[511 - 128 * k -: 128];
    job.result = compress(state, block);
    return job;
  endfunction

  // A tag with legal fields: context, type 0 to 6, chain 0 to 66, hash
  // address 0 to 14 and the spare bit 0
  function automatic job_t random_job();
    logic [15:0]  tag;
    logic [255:0] state;
    logic [511:0] block;

    tag = {1'($urandom_range(0, 1)), 3'($urandom_range(0, 6)), 7'($urandom_range(0, 66)),
           4'($urandom_range(0, 14)), 1'b0};
    for (int k = 0; k < 8; k++)
      state[32 * k +: 32] = $urandom();
    for (int k = 0; k < 16; k++)
      block[32 * k +: 32] = $urandom();
    return pack_job(tag, state, block);
  endfunction

  // ----------------------------------------------------------------
  // Key generation share
  // ----------------------------------------------------------------

  // Every fourth chain of keygen_a, about the share of one cluster at the
  // top. Jobs are chosen as the top's scheduler chooses them: dependent F2
  // and F1 first, then the seed midstates, the secret elements and the
  // KEY and MASK of chains at the lowest step or the one above it.
  localparam int CHAINS        = 67;
  localparam int STEPS         = 15;
  localparam int CHAIN_STRIDE  = 4;
  localparam int SHARE_CHAINS  = (CHAINS + CHAIN_STRIDE - 1) / CHAIN_STRIDE;
  localparam int SHARE_JOBS    = 2 + SHARE_CHAINS + 4 * STEPS * SHARE_CHAINS;
  localparam int LANE_CYCLES   = 68;
  localparam int JOB_SPACING   = 12;
  localparam int RESULT_TURN   = 4;
  localparam int BUSY_PERMILLE = 927;
  localparam int STREAM_ODDS   = 7;

  localparam logic [2:0] JOB_KEY    = 3'd0;
  localparam logic [2:0] JOB_MASK   = 3'd1;
  localparam logic [2:0] JOB_F1     = 3'd2;
  localparam logic [2:0] JOB_F2     = 3'd3;
  localparam logic [2:0] JOB_SECRET = 3'd4;
  localparam logic [2:0] JOB_PUB    = 3'd5;
  localparam logic [2:0] JOB_SK     = 3'd6;

  localparam logic [255:0] PRF_PREFIX = 256'd3;
  localparam logic [255:0] PAD_96     = {8'h80, 184'd0, 64'd768};

  string        keygen_case = "tests/cases/keygen_a";
  logic [67:0]  descriptor_lines [12];
  logic [67:0]  end_lines [270];

  logic [31:0]  address_layer;
  logic [63:0]  address_tree;
  logic [31:0]  address_ots;
  logic [255:0] pub_seed;
  logic [255:0] sk_seed;
  logic [255:0] pub_midstate;
  logic [255:0] sk_midstate;

  bit           keygen_running = 1'b0;
  bit           pub_issued;
  bit           sk_issued;
  bit           pub_ready;
  bit           sk_ready;
  int           secret_next;
  int           level;
  int           chains_done;

  int           chain_step  [SHARE_CHAINS];
  bit           key_issued  [SHARE_CHAINS];
  bit           key_back    [SHARE_CHAINS];
  bit           f1_back     [SHARE_CHAINS];
  bit           mask_issued [SHARE_CHAINS];
  bit           mask_back   [SHARE_CHAINS];
  bit           value_back  [SHARE_CHAINS];
  logic [255:0] key_value   [SHARE_CHAINS];
  logic [255:0] f_midstate  [SHARE_CHAINS];
  logic [255:0] mask_value  [SHARE_CHAINS];
  logic [255:0] chain_value [SHARE_CHAINS];

  typedef struct {
    longint       ready;
    logic [15:0]  tag;
    logic [255:0] value;
  } arrival_t;

  arrival_t arrivals [$];
  job_t     stream_job;
  int       stream_beat = 6;
  longint   share_first_cycle;
  longint   share_last_cycle;
  longint   result_cycles [$];

  function automatic logic [255:0] chain_address(int share, int hash, int key_and_mask);
    return {address_layer, address_tree, 32'd0, address_ots, 32'(share * CHAIN_STRIDE), 32'(hash),
            32'(key_and_mask)};
  endfunction

  function automatic logic [15:0] share_tag(logic [2:0] job_type, int share, int hash);
    return {1'b0, job_type, 7'(share * CHAIN_STRIDE), 4'(hash), 1'b0};
  endfunction

  function automatic void load_keygen();
    logic [67:0] header;

    $readmemh({keygen_case, ".desc"}, descriptor_lines);
    $readmemh({keygen_case, ".end"}, end_lines);
    header = descriptor_lines[0];
    if (header[63:62] !== 2'd0 || descriptor_lines[10][64] !== 1'b1)
      fail($sformatf("%s.desc does not hold one key generation", keygen_case));

    address_layer = header[31:0];
    address_tree  = descriptor_lines[1][63:0];
    address_ots   = descriptor_lines[2][63:32];
    pub_seed      = {descriptor_lines[3][63:0], descriptor_lines[4][63:0],
                     descriptor_lines[5][63:0], descriptor_lines[6][63:0]};
    sk_seed       = {descriptor_lines[7][63:0], descriptor_lines[8][63:0],
                     descriptor_lines[9][63:0], descriptor_lines[10][63:0]};

    pub_issued  = 1'b0;
    sk_issued   = 1'b0;
    pub_ready   = 1'b0;
    sk_ready    = 1'b0;
    secret_next = 0;
    level       = 0;
    chains_done = 0;
    for (int n = 0; n < SHARE_CHAINS; n++) begin
      chain_step[n]  = 0;
      key_issued[n]  = 1'b0;
      key_back[n]    = 1'b0;
      f1_back[n]     = 1'b0;
      mask_issued[n] = 1'b0;
      mask_back[n]   = 1'b0;
      value_back[n]  = 1'b0;
    end
  endfunction

  // A result is usable RESULT_TURN cycles after its ret_valid, which puts
  // the first beat of a dependent job where the top's fast path puts it
  function automatic void release_results();
    arrival_t arrival;
    int       share;

    while (arrivals.size() > 0 && arrivals[0].ready <= cycle) begin
      arrival = arrivals.pop_front();
      share   = int'(arrival.tag[11:5]) / CHAIN_STRIDE;
      case (arrival.tag[14:12])
        JOB_PUB: begin
          pub_midstate = arrival.value;
          pub_ready    = 1'b1;
        end
        JOB_SK: begin
          sk_midstate = arrival.value;
          sk_ready    = 1'b1;
        end
        JOB_KEY: begin
          key_value[share] = arrival.value;
          key_back[share]  = 1'b1;
        end
        JOB_MASK: begin
          mask_value[share] = arrival.value;
          mask_back[share]  = 1'b1;
        end
        JOB_F1: begin
          f_midstate[share] = arrival.value;
          f1_back[share]    = 1'b1;
        end
        default: begin
          chain_value[share] = arrival.value;
          value_back[share]  = 1'b1;
          if (chain_step[share] == STEPS)
            chains_done++;
        end
      endcase
    end

    level = STEPS;
    for (int n = 0; n < SHARE_CHAINS; n++)
      if (chain_step[n] < level)
        level = chain_step[n];
  endfunction

  function automatic bit keygen_next(output job_t job);
    int run_ahead = -1;

    // Dependent builds
    for (int n = 0; n < SHARE_CHAINS; n++) begin
      if (value_back[n] && f1_back[n] && mask_back[n]) begin
        job = pack_job(share_tag(JOB_F2, n, chain_step[n]), f_midstate[n],
                       {chain_value[n] ^ mask_value[n], PAD_96});
        chain_step[n]++;
        key_issued[n]  = 1'b0;
        key_back[n]    = 1'b0;
        f1_back[n]     = 1'b0;
        mask_issued[n] = 1'b0;
        mask_back[n]   = 1'b0;
        value_back[n]  = 1'b0;
        return 1'b1;
      end
      if (key_back[n]) begin
        job = pack_job(share_tag(JOB_F1, n, chain_step[n]), INITIAL_HASH, {256'd0, key_value[n]});
        key_back[n] = 1'b0;
        return 1'b1;
      end
    end

    // Seed midstates
    if (!pub_issued) begin
      job = pack_job(share_tag(JOB_PUB, 0, 0), INITIAL_HASH, {PRF_PREFIX, pub_seed});
      pub_issued = 1'b1;
      return 1'b1;
    end
    if (!sk_issued) begin
      job = pack_job(share_tag(JOB_SK, 0, 0), INITIAL_HASH, {PRF_PREFIX, sk_seed});
      sk_issued = 1'b1;
      return 1'b1;
    end

    // Secret elements, ahead of the run-ahead of higher chains
    for (int n = 0; n < SHARE_CHAINS && run_ahead < 0; n++)
      if (pub_ready && chain_step[n] < STEPS && chain_step[n] <= level + 1
          && !(key_issued[n] && mask_issued[n]))
        run_ahead = n;
    if (sk_ready && secret_next < SHARE_CHAINS && (run_ahead < 0 || secret_next < run_ahead)) begin
      job = pack_job(share_tag(JOB_SECRET, secret_next, 0), sk_midstate,
                     {chain_address(secret_next, 0, 0), PAD_96});
      secret_next++;
      return 1'b1;
    end

    // KEY and MASK of the next step
    if (run_ahead < 0)
      return 1'b0;
    if (!key_issued[run_ahead]) begin
      job = pack_job(share_tag(JOB_KEY, run_ahead, chain_step[run_ahead]), pub_midstate,
                     {chain_address(run_ahead, chain_step[run_ahead], 0), PAD_96});
      key_issued[run_ahead] = 1'b1;
    end else begin
      job = pack_job(share_tag(JOB_MASK, run_ahead, chain_step[run_ahead]), pub_midstate,
                     {chain_address(run_ahead, chain_step[run_ahead], 1), PAD_96});
      mask_issued[run_ahead] = 1'b1;
    end
    return 1'b1;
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
  int     credit_delay_min  = 1;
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
    release_results();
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
    arrivals.delete();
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
        if (keygen_running) begin
          arrivals.push_back('{cycle + RESULT_TURN, job.tag, ret_data});
          result_cycles.push_back(cycle);
          share_last_cycle = cycle;
        end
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
        credit_pulses.push_back(cycle + $urandom_range(credit_delay_min, credit_delay_max));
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
      disp_tag        = (beat_index == 0 || keygen_running) ? sending.tag : 16'($urandom());
      disp_data       = sending.beats[beat_index];
      beat_index++;
      last_beat_cycle = cycle;
      return;
    end

    disp_valid = 1'b0;
    if (keygen_running) begin
      drive_stream();
    end else begin
      disp_tag  = 16'($urandom());
      disp_data = {$urandom(), $urandom(), $urandom(), $urandom()};
    end

    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    if (slot_credits == 0 || !buffer_credit)
      return;

    if (keygen_running) begin
      if (!keygen_next(sending))
        return;
      if (jobs_sent == 0)
        share_first_cycle = cycle;
    end else begin
      if (jobs_to_send == 0 || expected.size() >= outstanding_limit)
        return;
      sending = random_job();
      jobs_to_send--;
    end

    expected.push_back(sending);
    slot_credits--;
    jobs_sent++;
    buffer_credit = 1'b0;
    stream_beat   = 6;
    gap_left      = $urandom_range(gap_min, gap_max);
    beat_index    = 0;
    drive_dispatch();
  endfunction

  // At the top a cluster's dispatch inputs follow the builder stream that
  // serves the other clusters whenever no beat of its own is sent. The
  // stream is modelled by an outstanding job's six beats, replayed with
  // disp_valid low and started in one idle cycle in STREAM_ODDS.
  function automatic void drive_stream();
    if (stream_beat == 6 && expected.size() > 0 && $urandom_range(1, STREAM_ODDS) == 1) begin
      stream_job  = expected[$urandom_range(0, expected.size() - 1)];
      stream_beat = 0;
    end
    if (stream_beat < 6) begin
      disp_tag  = stream_job.tag;
      disp_data = stream_job.beats[stream_beat];
      stream_beat++;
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

  // The top returns the credit three cycles after a result that its
  // builder takes straight from the return register and four after one
  // that goes to the store. Jobs start at most once in 12 cycles, the
  // pace of the top's buffer credit loop.
  task automatic workload_test();
    int           saturated;
    int           longest;
    int           longest_end;
    int           busy_permille;
    logic [255:0] chain_end;

    load_keygen();
    credit_delay_min = 3;
    credit_delay_max = 4;
    gap_min          = JOB_SPACING - 6;
    gap_max          = JOB_SPACING - 6;

    @(posedge clk);
    keygen_running = 1'b1;
    wait (chains_done == SHARE_CHAINS);
    keygen_running = 1'b0;
    rest_check("key generation share");

    // Chain ends against the model's output
    for (int n = 0; n < SHARE_CHAINS; n++) begin
      chain_end = {end_lines[1 + 4 * n * CHAIN_STRIDE][63:0], end_lines[2 + 4 * n * CHAIN_STRIDE][63:0],
                   end_lines[3 + 4 * n * CHAIN_STRIDE][63:0], end_lines[4 + 4 * n * CHAIN_STRIDE][63:0]};
      if (chain_value[n] !== chain_end)
        fail($sformatf("chain %0d ends in %h, %s.end gives %h", n * CHAIN_STRIDE, chain_value[n],
                       keygen_case, chain_end));
    end
    if (jobs_sent != SHARE_JOBS || results != SHARE_JOBS)
      fail($sformatf("%0d jobs sent and %0d results, the share needs %0d", jobs_sent, results, SHARE_JOBS));

    // Every lane busy while result k and result k + LANES, which come
    // from the same lane, are exactly one lane cycle apart
    saturated   = 0;
    longest     = 0;
    longest_end = 0;
    for (int k = 0; k + LANES < result_cycles.size(); k++) begin
      if (result_cycles[k + LANES] - result_cycles[k] == LANE_CYCLES)
        saturated++;
      else
        saturated = 0;
      if (saturated > longest) begin
        longest     = saturated;
        longest_end = k + LANES;
      end
    end

    busy_permille = int'(1000.0 * SHARE_JOBS * LANE_CYCLES / (LANES * (share_last_cycle - share_first_cycle + 1)));
    if (busy_permille < BUSY_PERMILLE)
      fail($sformatf("lanes busy %0.1f%% of the share, below %0.1f%%", busy_permille / 10.0,
                     BUSY_PERMILLE / 10.0));

    $display("FIGURE workload_cycles %0d", share_last_cycle - share_first_cycle + 1);
    $display("FIGURE lanes_busy_pct %0.1f", busy_permille / 10.0);
    if (longest == 0) begin
      fail("no window with every lane busy");
    end else begin
      $display("FIGURE saturated_from_ns %0.1f", real'(result_cycles[longest_end - longest - LANES + 1]) * clk_period);
      $display("FIGURE saturated_to_ns %0.1f", real'(result_cycles[longest_end]) * clk_period);
    end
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
      "workload": workload_test();
      "random":   random_test();
      "hold":     hold_test();
      default:    fail($sformatf("unknown test %s", test_name));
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
