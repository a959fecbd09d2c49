// ------------------------------------------------------------------
// hbs_lane.sv   SHA-256 compression lane with next-job buffer
// ------------------------------------------------------------------

module hbs_lane
  import hbs_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // Queue side
  input  logic           claim,
  output logic           fetch_ready,
  input  logic           row_valid,
  input  logic [2:0]     row_index,
  input  logic [127:0]   row_data,
  input  job_tag_t       row_tag,

  // Return side
  output logic           result_valid,
  output logic [255:0]   result_data,
  output job_tag_t       result_tag,
  input  logic           result_taken,

  // Status
  output logic           job_start,
  output logic           next_claimed
);

  // ----------------------------------------------------------------
  // Functions
  // ----------------------------------------------------------------

  function automatic logic [31:0] big_sigma0(input logic [31:0] x);
    return {x[1:0], x[31:2]} ^ {x[12:0], x[31:13]} ^ {x[21:0], x[31:22]};
  endfunction

  function automatic logic [31:0] big_sigma1(input logic [31:0] x);
    return {x[5:0], x[31:6]} ^ {x[10:0], x[31:11]} ^ {x[24:0], x[31:25]};
  endfunction

  function automatic logic [31:0] small_sigma0(input logic [31:0] x);
    return {x[6:0], x[31:7]} ^ {x[17:0], x[31:18]} ^ {3'b000, x[31:3]};
  endfunction

  function automatic logic [31:0] small_sigma1(input logic [31:0] x);
    return {x[16:0], x[31:17]} ^ {x[18:0], x[31:19]} ^ {10'd0, x[31:10]};
  endfunction

  function automatic logic [31:0] choose(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return (x & y) ^ (~x & z);
  endfunction

  function automatic logic [31:0] majority(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return (x & y) ^ (x & z) ^ (y & z);
  endfunction

  function automatic logic [31:0] csa_sum(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [31:0] csa_carry(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // ----------------------------------------------------------------
  // Job sequence
  // ----------------------------------------------------------------

  localparam logic [6:0] LAST_ROUND_PHASE   = 7'd64;
  localparam logic [6:0] FEED_FORWARD_PHASE = 7'd65;
  localparam logic [6:0] LAST_PHASE         = 7'd67;

  logic       busy;
  logic [6:0] phase;
  logic       next_full;
  logic       fetch_pending;
  logic       reload_pending;
  logic       round_enable;
  logic       feed_forward;
  logic       feed_forward_wait;
  logic       last_phase;
  logic       start_next;
  logic       last_row;

  assign job_start         = busy && (phase == 7'd0);
  assign round_enable      = busy && (phase <= LAST_ROUND_PHASE);
  assign feed_forward      = busy && (phase == FEED_FORWARD_PHASE) && !reload_pending;
  assign feed_forward_wait = busy && (phase == FEED_FORWARD_PHASE) && reload_pending;
  assign last_phase        = busy && (phase == LAST_PHASE);
  assign start_next        = next_full && (!busy || last_phase);
  assign last_row          = row_valid && (row_index == 3'd5);

  assign next_claimed = fetch_pending || next_full;
  assign fetch_ready  = !next_claimed && !reload_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      phase <= 7'd0;
    end else if (start_next) begin
      busy  <= 1'b1;
      phase <= 7'd0;
    end else if (last_phase) begin
      busy  <= 1'b0;
    end else if (busy && !feed_forward_wait) begin
      phase <= phase + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      next_full     <= 1'b0;
    end else begin
      if (claim) begin
        fetch_pending <= 1'b1;
      end else if (last_row) begin
        fetch_pending <= 1'b0;
      end
      if (last_row) begin
        next_full <= 1'b1;
      end else if (job_start) begin
        next_full <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Next-job buffer
  // ----------------------------------------------------------------

  logic [127:0] next_row [6];
  logic [5:0]   row_clk;
  logic [255:0] next_state;
  logic [511:0] next_block;
  job_tag_t     next_tag;

  for (genvar row = 0; row < 6; row++) begin : g_next_row
    hbs_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_valid && (row_index == 3'(row))),
      .test_enable (scan_en),
      .gated_clk   (row_clk[row])
    );

    logic [127:0] stored;

    always_ff @(posedge row_clk[row]) begin
      stored <= row_data;
    end

    assign next_row[row] = stored;
  end

  // Row 0 carries the tag
  always_ff @(posedge row_clk[0]) begin
    next_tag <= row_tag;
  end

  assign next_state = {next_row[0], next_row[1]};
  assign next_block = {next_row[2], next_row[3], next_row[4], next_row[5]};

  // ----------------------------------------------------------------
  // Round precompute
  // ----------------------------------------------------------------

  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic [31:0] d;
  logic [31:0] e;
  logic [31:0] f;
  logic [31:0] g;
  logic [31:0] h;
  logic [31:0] schedule [16];
  logic [31:0] h_plus_kw;

  logic [31:0] next_h;
  logic [31:0] next_w;
  logic [31:0] next_k;
  logic [31:0] kw_sum;
  logic [31:0] kw_carry;
  logic [31:0] h_plus_kw_next;

  // h of the next round is g of this one, and W[t+1] sits in schedule[1]
  assign next_h = (phase == 7'd0) ? next_state[31:0] : g;
  assign next_w = (phase == 7'd0) ? next_block[511:480] : schedule[1];
  assign next_k = round_constant(phase[5:0]);

  assign kw_sum         = csa_sum(next_h, next_k, next_w);
  assign kw_carry       = csa_carry(next_h, next_k, next_w);
  assign h_plus_kw_next = kw_sum + kw_carry;

  // ----------------------------------------------------------------
  // Message schedule
  // ----------------------------------------------------------------

  logic [31:0] sigma_low;
  logic [31:0] sigma_high;
  logic [31:0] schedule_sum1;
  logic [31:0] schedule_carry1;
  logic [31:0] schedule_sum2;
  logic [31:0] schedule_carry2;
  logic [31:0] schedule_next;

  assign sigma_low  = small_sigma0(schedule[1]);
  assign sigma_high = small_sigma1(schedule[14]);

  assign schedule_sum1   = csa_sum(sigma_high, schedule[9], sigma_low);
  assign schedule_carry1 = csa_carry(sigma_high, schedule[9], sigma_low);
  assign schedule_sum2   = csa_sum(schedule_sum1, schedule_carry1, schedule[0]);
  assign schedule_carry2 = csa_carry(schedule_sum1, schedule_carry1, schedule[0]);
  assign schedule_next   = schedule_sum2 + schedule_carry2;

  // ----------------------------------------------------------------
  // Round
  // ----------------------------------------------------------------

  logic [31:0] sigma_e;
  logic [31:0] choose_efg;
  logic [31:0] sigma_a;
  logic [31:0] majority_abc;
  logic [31:0] t1_sum;
  logic [31:0] t1_carry;
  logic [31:0] e_sum;
  logic [31:0] e_carry;
  logic [31:0] a_sum1;
  logic [31:0] a_carry1;
  logic [31:0] a_sum2;
  logic [31:0] a_carry2;
  logic [31:0] a_next;
  logic [31:0] e_next;

  assign sigma_e      = big_sigma1(e);
  assign choose_efg   = choose(e, f, g);
  assign sigma_a      = big_sigma0(a);
  assign majority_abc = majority(a, b, c);

  // T1 without its carry-propagate add, shared by both new words
  assign t1_sum   = csa_sum(h_plus_kw, sigma_e, choose_efg);
  assign t1_carry = csa_carry(h_plus_kw, sigma_e, choose_efg);

  assign e_sum   = csa_sum(t1_sum, t1_carry, d);
  assign e_carry = csa_carry(t1_sum, t1_carry, d);
  assign e_next  = e_sum + e_carry;

  assign a_sum1   = csa_sum(t1_sum, t1_carry, sigma_a);
  assign a_carry1 = csa_carry(t1_sum, t1_carry, sigma_a);
  assign a_sum2   = csa_sum(a_sum1, a_carry1, majority_abc);
  assign a_carry2 = csa_carry(a_sum1, a_carry1, majority_abc);
  assign a_next   = a_sum2 + a_carry2;

  // ----------------------------------------------------------------
  // Working registers
  // ----------------------------------------------------------------

  logic round_clk;

  hbs_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (round_enable),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    if (phase == 7'd0) begin
      a <= next_state[255:224];
      b <= next_state[223:192];
      c <= next_state[191:160];
      d <= next_state[159:128];
      e <= next_state[127:96];
      f <= next_state[95:64];
      g <= next_state[63:32];
      h <= next_state[31:0];
      for (int word = 0; word < 16; word++) begin
        schedule[word] <= next_block[511 - 32 * word -: 32];
      end
    end else begin
      a <= a_next;
      b <= a;
      c <= b;
      d <= c;
      e <= e_next;
      f <= e;
      g <= f;
      h <= g;
      for (int word = 0; word < 15; word++) begin
        schedule[word] <= schedule[word + 1];
      end
      schedule[15] <= schedule_next;
    end
    h_plus_kw <= h_plus_kw_next;
  end

  // ----------------------------------------------------------------
  // Start state and result
  // ----------------------------------------------------------------

  // H0 keeps the start state for the feed-forward and then holds the
  // result. A job that starts while the previous result is still waiting
  // leaves its start state in next_state until the result is taken.
  logic [255:0] h0;
  logic [255:0] working_state;
  logic         load_on_start;
  logic         load_on_take;
  logic         h0_enable;
  logic         h0_clk;
  job_tag_t     job_tag;

  assign working_state = {a, b, c, d, e, f, g, h};
  assign load_on_start = job_start && (!result_valid || result_taken);
  assign load_on_take  = reload_pending && result_taken;
  assign h0_enable     = load_on_start || load_on_take || feed_forward;

  hbs_clock_gate u_h0_gate (
    .clk         (clk),
    .enable      (h0_enable),
    .test_enable (scan_en),
    .gated_clk   (h0_clk)
  );

  always_ff @(posedge h0_clk) begin
    if (feed_forward) begin
      for (int word = 0; word < 8; word++) begin
        h0[255 - 32 * word -: 32] <= h0[255 - 32 * word -: 32] + working_state[255 - 32 * word -: 32];
      end
    end else begin
      h0 <= next_state;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid   <= 1'b0;
      reload_pending <= 1'b0;
    end else begin
      if (feed_forward) begin
        result_valid <= 1'b1;
      end else if (result_taken) begin
        result_valid <= 1'b0;
      end
      if (job_start && result_valid && !result_taken) begin
        reload_pending <= 1'b1;
      end else if (result_taken) begin
        reload_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      job_tag <= next_tag;
    end
    if (feed_forward) begin
      result_tag <= job_tag;
    end
  end

  assign result_data = h0;

endmodule
