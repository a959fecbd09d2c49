// ------------------------------------------------------------------
// lane_miter.sv   hbs_lane against its mutant, half-cycle steps
// ------------------------------------------------------------------

module lane_miter
  import hbs_pkg::*;
(
  input  logic         clk,
  input  logic         global_clock,
  input  logic         rst_n,
  input  logic         claim,
  input  logic         row_valid,
  input  logic [2:0]   row_index,
  input  logic [127:0] row_data,
  input  job_tag_t     row_tag,
  input  logic         result_taken
);

  // ----------------------------------------------------------------
  // Both lanes
  // ----------------------------------------------------------------

  logic         design_fetch_ready,  mutant_fetch_ready;
  logic         design_result_valid, mutant_result_valid;
  logic [255:0] design_result_data,  mutant_result_data;
  job_tag_t     design_result_tag,   mutant_result_tag;
  logic         design_job_start,    mutant_job_start;
  logic         design_next_claimed, mutant_next_claimed;

  hbs_lane u_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .claim        (claim),
    .fetch_ready  (design_fetch_ready),
    .row_valid    (row_valid),
    .row_index    (row_index),
    .row_data     (row_data),
    .row_tag      (row_tag),
    .result_valid (design_result_valid),
    .result_data  (design_result_data),
    .result_tag   (design_result_tag),
    .result_taken (result_taken),
    .job_start    (design_job_start),
    .next_claimed (design_next_claimed)
  );

  hbs_lane_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .claim        (claim),
    .fetch_ready  (mutant_fetch_ready),
    .row_valid    (row_valid),
    .row_index    (row_index),
    .row_data     (row_data),
    .row_tag      (row_tag),
    .result_valid (mutant_result_valid),
    .result_data  (mutant_result_data),
    .result_tag   (mutant_result_tag),
    .result_taken (result_taken),
    .job_start    (mutant_job_start),
    .next_claimed (mutant_next_claimed)
  );

  // ----------------------------------------------------------------
  // Step history
  // ----------------------------------------------------------------

  // Registers on global_clock advance once per solver step. The script
  // turns them into plain state before the clock model is built.
  logic         first_step = 1'b1;
  logic         past_clk;
  logic         past_rst_n;
  logic         past_claim;
  logic         past_row_valid;
  logic [2:0]   past_row_index;
  logic [127:0] past_row_data;
  job_tag_t     past_row_tag;
  logic         past_result_taken;

  always_ff @(posedge global_clock) begin
    first_step        <= 1'b0;
    past_clk          <= clk;
    past_rst_n        <= rst_n;
    past_claim        <= claim;
    past_row_valid    <= row_valid;
    past_row_index    <= row_index;
    past_row_data     <= row_data;
    past_row_tag      <= row_tag;
    past_result_taken <= result_taken;
  end

  logic row4_write;

  assign row4_write = row_valid && (row_index == 3'd4);

  // ----------------------------------------------------------------
  // Clock and inputs
  // ----------------------------------------------------------------

  // clk toggles at every step, starting high in reset. Inputs change
  // only with a rising edge or while the reset is low, and the reset may
  // fall at either edge.
  always_comb begin
    if (first_step) begin
      assume (clk);
      assume (!rst_n);
    end else begin
      assume (clk != past_clk);
      if (!clk) begin
        assume (!rst_n || past_rst_n);
      end
      if (!clk && rst_n) begin
        assume (claim == past_claim);
        assume (row_valid == past_row_valid);
        assume (row_index == past_row_index);
        assume (row_data == past_row_data);
        assume (row_tag == past_row_tag);
        assume (result_taken == past_result_taken);
      end
    end
  end

  // The start rule: row 4 is written after each reset and job start and
  // before the next job start, and never in the cycle of a job start.
  logic row4_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row4_written <= 1'b0;
    end else if (row4_write) begin
      row4_written <= 1'b1;
    end else if (design_job_start) begin
      row4_written <= 1'b0;
    end
  end

  // The queue's row valid is reset with the lane
  always_comb begin
    assume (rst_n || !row_valid);
  end

`ifndef NO_START_RULE
  always_comb begin
    assume (!(design_job_start && row4_write));
    assume (!design_job_start || row4_written);
  end
`endif

  // ----------------------------------------------------------------
  // Common start
  // ----------------------------------------------------------------

  // Both lanes start in the same state, just after a rising edge. The
  // latch of row gate 4 is open in the mutant then, so it is left free.
  always_comb begin
    if (first_step) begin
      assume (u_design.busy           == u_mutant.busy);
      assume (u_design.phase          == u_mutant.phase);
      assume (u_design.fetch_pending  == u_mutant.fetch_pending);
      assume (u_design.next_full      == u_mutant.next_full);
      assume (u_design.result_valid   == u_mutant.result_valid);
      assume (u_design.reload_pending == u_mutant.reload_pending);
      assume (u_design.next_tag       == u_mutant.next_tag);
      assume (u_design.a              == u_mutant.a);
      assume (u_design.b              == u_mutant.b);
      assume (u_design.c              == u_mutant.c);
      assume (u_design.d              == u_mutant.d);
      assume (u_design.e              == u_mutant.e);
      assume (u_design.f              == u_mutant.f);
      assume (u_design.g              == u_mutant.g);
      assume (u_design.h              == u_mutant.h);
      assume (u_design.h_plus_kw      == u_mutant.h_plus_kw);
      assume (u_design.h0             == u_mutant.h0);
      assume (u_design.job_tag        == u_mutant.job_tag);
      assume (u_design.result_tag     == u_mutant.result_tag);
      assume (u_design.u_round_gate.u_cell.enable_latched == u_mutant.u_round_gate.u_cell.enable_latched);
      assume (u_design.u_h0_gate.u_cell.enable_latched    == u_mutant.u_h0_gate.u_cell.enable_latched);
    end
  end

  for (genvar word = 0; word < 16; word++) begin : g_start_schedule
    always_comb begin
      if (first_step) begin
        assume (u_design.schedule[word] == u_mutant.schedule[word]);
      end
    end
  end

  for (genvar row = 0; row < 6; row++) begin : g_start_row
    always_comb begin
      if (first_step) begin
        assume (u_design.g_next_row[row].stored == u_mutant.g_next_row[row].stored);
        if (row != 4) begin
          assume (u_design.g_next_row[row].u_row_gate.u_cell.enable_latched
                  == u_mutant.g_next_row[row].u_row_gate.u_cell.enable_latched);
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Register correspondence
  // ----------------------------------------------------------------

  // Every register but row 4 matches at every step. Row 4 differs
  // between the falling and the rising edge of a cycle that writes it,
  // when the mutant already holds the row's data. A reset that falls in
  // that half cycle stops the design's write, so row 4 may then differ
  // until it is written again.
  logic        control_same;
  logic        tags_same;
  logic        round_same;
  logic        h0_same;
  logic [15:0] schedule_same;
  logic [5:0]  row_same;
  logic        rows_same;
  logic        ports_same;
  logic        all_same;

  assign control_same = (u_design.busy           == u_mutant.busy)
                     && (u_design.phase          == u_mutant.phase)
                     && (u_design.fetch_pending  == u_mutant.fetch_pending)
                     && (u_design.next_full      == u_mutant.next_full)
                     && (u_design.result_valid   == u_mutant.result_valid)
                     && (u_design.reload_pending == u_mutant.reload_pending)
                     && (u_design.u_round_gate.u_cell.enable_latched == u_mutant.u_round_gate.u_cell.enable_latched)
                     && (u_design.u_h0_gate.u_cell.enable_latched    == u_mutant.u_h0_gate.u_cell.enable_latched);

  assign tags_same = (u_design.next_tag   == u_mutant.next_tag)
                  && (u_design.job_tag    == u_mutant.job_tag)
                  && (u_design.result_tag == u_mutant.result_tag);

  for (genvar word = 0; word < 16; word++) begin : g_schedule
    assign schedule_same[word] = (u_design.schedule[word] == u_mutant.schedule[word]);
  end

  assign round_same = (u_design.a == u_mutant.a) && (u_design.b == u_mutant.b)
                   && (u_design.c == u_mutant.c) && (u_design.d == u_mutant.d)
                   && (u_design.e == u_mutant.e) && (u_design.f == u_mutant.f)
                   && (u_design.g == u_mutant.g) && (u_design.h == u_mutant.h)
                   && (u_design.h_plus_kw == u_mutant.h_plus_kw)
                   && (&schedule_same);

  assign h0_same = (u_design.h0 == u_mutant.h0);

  for (genvar row = 0; row < 6; row++) begin : g_row
    if (row != 4) begin : g_same
      assign row_same[row] = (u_design.g_next_row[row].stored == u_mutant.g_next_row[row].stored)
                          && (u_design.g_next_row[row].u_row_gate.u_cell.enable_latched
                              == u_mutant.g_next_row[row].u_row_gate.u_cell.enable_latched);
    end else begin : g_shifted
      assign row_same[row] = (clk || !row4_write)
                           ? ((u_design.g_next_row[4].stored == u_mutant.g_next_row[4].stored) || !row4_written)
                           : (u_mutant.g_next_row[4].stored == row_data);
    end
  end

  assign rows_same = &row_same;

  assign ports_same = (design_fetch_ready  == mutant_fetch_ready)
                   && (design_result_valid == mutant_result_valid)
                   && (design_result_data  == mutant_result_data)
                   && (design_result_tag   == mutant_result_tag)
                   && (design_job_start    == mutant_job_start)
                   && (design_next_claimed == mutant_next_claimed);

  assign all_same = control_same && tags_same && round_same && h0_same && rows_same;

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  // Each group is proved in a run of its own, which assumes that every
  // group held at all earlier steps. A first failure at some step would
  // break the run of its own group, so the groups together are inductive.
  logic past_all_same;

  always_ff @(posedge global_clock) begin
    past_all_same <= all_same;
  end

  // The bad inputs are checked without it, so that their traces show
  // a real divergence rather than a broken assumption.
`ifndef NO_GROUP_ASSUME
  always_comb begin
    if (!first_step) begin
      assume (past_all_same);
    end
  end
`endif

  always_comb begin
`ifdef GROUP_PORTS
    ports : assert (ports_same);
`elsif GROUP_CONTROL
    control : assert (control_same);
`elsif GROUP_TAGS
    tags : assert (tags_same);
`elsif GROUP_ROUND
    round : assert (round_same);
`elsif GROUP_H0
    h0 : assert (h0_same);
`elsif GROUP_ROWS
    rows : assert (rows_same);
`endif
  end

endmodule
