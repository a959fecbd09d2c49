// ------------------------------------------------------------------
// cluster_start_rule.sv   lane input rules proved on hbs_cluster
// ------------------------------------------------------------------

module cluster_start_rule
  import hbs_pkg::*;
(
  input  logic                           clk,
  input  logic                           global_clock,
  input  logic                           rst_n,
  input  logic                           disp_valid,
  input  logic [15:0]                    disp_tag,
  input  logic [127:0]                   disp_data,
  input  logic                           ret_credit,
  input  logic                           test_mode,
  input  logic                           scan_en,
  input  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in
);

  logic                           disp_credit;
  logic                           disp_buffer_credit;
  logic                           ret_valid;
  logic [15:0]                    ret_tag;
  logic [255:0]                   ret_data;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_out;

  hbs_cluster u_cluster (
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

  // ----------------------------------------------------------------
  // Step history
  // ----------------------------------------------------------------

  logic                           first_step = 1'b1;
  logic                           past_clk;
  logic                           past_rst_n;
  logic                           past_disp_valid;
  logic [15:0]                    past_disp_tag;
  logic [127:0]                   past_disp_data;
  logic                           past_ret_credit;
  logic                           past_test_mode;
  logic                           past_scan_en;
  logic [CLUSTER_SCAN_CHAINS-1:0] past_scan_in;

  always_ff @(posedge global_clock) begin
    first_step      <= 1'b0;
    past_clk        <= clk;
    past_rst_n      <= rst_n;
    past_disp_valid <= disp_valid;
    past_disp_tag   <= disp_tag;
    past_disp_data  <= disp_data;
    past_ret_credit <= ret_credit;
    past_test_mode  <= test_mode;
    past_scan_en    <= scan_en;
    past_scan_in    <= scan_in;
  end

  // ----------------------------------------------------------------
  // Clock and inputs
  // ----------------------------------------------------------------

  // The dispatch and return ports are left free of their credit rules,
  // and test_mode and scan_en are free too.
  always_comb begin
    if (first_step) begin
      assume (clk);
      assume (!rst_n);
    end else begin
      assume (clk != past_clk);
      if (!clk) begin
        assume (!rst_n || past_rst_n);
        assume (disp_valid == past_disp_valid);
        assume (disp_tag == past_disp_tag);
        assume (disp_data == past_disp_data);
        assume (ret_credit == past_ret_credit);
        assume (test_mode == past_test_mode);
        assume (scan_en == past_scan_en);
        assume (scan_in == past_scan_in);
      end
    end
  end

  // ----------------------------------------------------------------
  // Start rule
  // ----------------------------------------------------------------

  logic [LANES-1:0] row4_written;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic row4_write;

    assign row4_write = u_cluster.row_valid[lane] && (u_cluster.row_index == 3'd4);

    always_ff @(posedge clk or negedge u_cluster.cluster_rst_n) begin
      if (!u_cluster.cluster_rst_n) begin
        row4_written[lane] <= 1'b0;
      end else if (row4_write) begin
        row4_written[lane] <= 1'b1;
      end else if (u_cluster.job_start[lane]) begin
        row4_written[lane] <= 1'b0;
      end
    end

    always_comb begin
      start_rule    : assert (!(u_cluster.job_start[lane] && row4_write));
      start_written : assert (!u_cluster.job_start[lane] || row4_written[lane]);
    end
  end

  // ----------------------------------------------------------------
  // Lane input timing
  // ----------------------------------------------------------------

  // The lane proof takes lane inputs that change only with a rising edge
  // or while the lane's reset is low, and a reset that rises only with a
  // rising edge.
  logic [LANES-1:0] lane_claim;
  logic [LANES-1:0] lane_result_taken;
  logic [LANES-1:0] lane_row_valid;
  logic [LANES-1:0] past_lane_claim;
  logic [LANES-1:0] past_lane_result_taken;
  logic [LANES-1:0] past_lane_row_valid;
  logic [2:0]       past_row_index;
  logic [127:0]     past_row_data;
  job_tag_t         past_row_tag;

  assign lane_claim        = u_cluster.claim;
  assign lane_result_taken = u_cluster.result_taken;
  assign lane_row_valid    = u_cluster.row_valid;

  always_ff @(posedge global_clock) begin
    past_lane_claim        <= lane_claim;
    past_lane_result_taken <= lane_result_taken;
    past_lane_row_valid    <= lane_row_valid;
    past_row_index         <= u_cluster.row_index;
    past_row_data          <= u_cluster.row_data;
    past_row_tag           <= u_cluster.row_tag;
  end

  logic past_cluster_rst_n;

  always_ff @(posedge global_clock) begin
    past_cluster_rst_n <= u_cluster.cluster_rst_n;
  end

  always_comb begin
    if (!first_step && !clk) begin
      reset_timing : assert (!u_cluster.cluster_rst_n || past_cluster_rst_n);
    end
    reset_rows : assert (u_cluster.cluster_rst_n || (u_cluster.row_valid == '0));
    if (!first_step && !clk && u_cluster.cluster_rst_n) begin
      input_timing : assert ((lane_claim == past_lane_claim)
                             && (lane_result_taken == past_lane_result_taken)
                             && (lane_row_valid == past_lane_row_valid)
                             && (u_cluster.row_index == past_row_index)
                             && (u_cluster.row_data == past_row_data)
                             && (u_cluster.row_tag == past_row_tag));
    end
  end

  // ----------------------------------------------------------------
  // Helper invariants
  // ----------------------------------------------------------------

  // They make the start rule inductive for k-induction. Each is asserted,
  // so each is proved too.
`ifdef START_RULE_HELPERS
  function automatic logic [LANES-1:0] rotate(input logic [LANES-1:0] turn, input int count);
    logic [LANES-1:0] result;
    result = turn;
    for (int step = 0; step < LANES; step++) begin
      if (step < count) begin
        result = {result[LANES-2:0], result[LANES-1]};
      end
    end
    return result;
  endfunction

  function automatic logic one_hot(input logic [LANES-1:0] turn);
    return (turn != '0) && ((turn & (turn - 1'b1)) == '0);
  endfunction

  logic [LANES-1:0] fetch_pending;
  logic [LANES-1:0] next_full;
  logic [LANES-1:0] pending_claims;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_helper_lane
    assign fetch_pending[lane] = u_cluster.g_lane[lane].u_lane.fetch_pending;
    assign next_full[lane]     = u_cluster.g_lane[lane].u_lane.next_full;

    always_comb begin
      phase_range : assert (!u_cluster.g_lane[lane].u_lane.busy
                            || (u_cluster.g_lane[lane].u_lane.phase <= 7'd67));
      start_full  : assert (!u_cluster.g_lane[lane].u_lane.busy
                            || (u_cluster.g_lane[lane].u_lane.phase != 7'd0) || next_full[lane]);
      claim_full  : assert (!(fetch_pending[lane] && next_full[lane]));
      full_written : assert (!next_full[lane] || row4_written[lane]);
      last_written : assert (!(u_cluster.u_queue.issue_valid[2] && u_cluster.u_queue.issue_lane[2][lane]
                               && (u_cluster.u_queue.issue_row[2] == 3'd5)) || row4_written[lane]);
    end
  end

  always_comb begin
    pending_claims = '0;
    for (int index = 0; index < LANES; index++) begin
      if (index < 32'(u_cluster.u_queue.claims_open)) begin
        pending_claims = pending_claims | rotate(u_cluster.u_queue.read_turn, index);
      end
    end
  end

  always_comb begin
    read_turn_hot   : assert (one_hot(u_cluster.u_queue.read_turn));
    claim_turn_next : assert (u_cluster.u_queue.claim_turn
                              == rotate(u_cluster.u_queue.read_turn, 32'(u_cluster.u_queue.claims_open)));
    claims_bound    : assert (u_cluster.u_queue.claims_open <= 2'(LANES));
    claims_pending  : assert ((pending_claims & ~fetch_pending) == '0);
    read_row_idle   : assert ((u_cluster.u_queue.claims_open != '0) || (u_cluster.u_queue.read_row == 3'd0));
    read_row_range  : assert (u_cluster.u_queue.read_row <= 3'd5);
    read_row_issued : assert ((u_cluster.u_queue.read_row == 3'd0) || u_cluster.u_queue.issue_valid[0]);
    if (u_cluster.u_queue.issue_valid[0]) begin
      if (u_cluster.u_queue.issue_row[0] != 3'd5) begin
        stage0_read : assert ((u_cluster.u_queue.claims_open != '0)
                              && (u_cluster.u_queue.read_turn == u_cluster.u_queue.issue_lane[0])
                              && (u_cluster.u_queue.read_row == u_cluster.u_queue.issue_row[0] + 3'd1));
      end else begin
        stage0_done : assert ((u_cluster.u_queue.read_row == 3'd0)
                              && (u_cluster.u_queue.read_turn == rotate(u_cluster.u_queue.issue_lane[0], 1)));
      end
    end
  end

  for (genvar stage = 0; stage < 3; stage++) begin : g_helper_stage
    always_comb begin
      if (u_cluster.u_queue.issue_valid[stage]) begin
        stage_lane    : assert (one_hot(u_cluster.u_queue.issue_lane[stage]));
        stage_row     : assert (u_cluster.u_queue.issue_row[stage] <= 3'd5);
        stage_pending : assert ((u_cluster.u_queue.issue_lane[stage] & ~fetch_pending) == '0);
        stage_claim   : assert (((u_cluster.u_queue.issue_lane[stage] & pending_claims) == '0)
                                || ((u_cluster.u_queue.issue_lane[stage] == u_cluster.u_queue.read_turn)
                                    && (u_cluster.u_queue.issue_row[stage] < u_cluster.u_queue.read_row)));
      end
      if (stage > 0) begin
        if (u_cluster.u_queue.issue_valid[stage] && (u_cluster.u_queue.issue_row[stage] != 3'd5)) begin
          stage_order_next : assert (u_cluster.u_queue.issue_valid[stage - 1]
                                     && (u_cluster.u_queue.issue_lane[stage - 1] == u_cluster.u_queue.issue_lane[stage])
                                     && (u_cluster.u_queue.issue_row[stage - 1] == u_cluster.u_queue.issue_row[stage] + 3'd1));
        end
        if (u_cluster.u_queue.issue_valid[stage - 1] && (u_cluster.u_queue.issue_row[stage - 1] != 3'd0)) begin
          stage_order_last : assert (u_cluster.u_queue.issue_valid[stage]
                                     && (u_cluster.u_queue.issue_lane[stage] == u_cluster.u_queue.issue_lane[stage - 1])
                                     && (u_cluster.u_queue.issue_row[stage] + 3'd1 == u_cluster.u_queue.issue_row[stage - 1]));
        end
      end
    end
  end
`endif

endmodule
