// ------------------------------------------------------------------
// cluster_hold_rule.sv   no lane of hbs_cluster holds a result at a start
// ------------------------------------------------------------------

// hbs_cluster in functional mode, with its dispatch beats held to the
// credit rules of queue_contract.sv at the top's buffer credit loop, and
// each ret_credit coming at most RETURN_WAIT cycles after its ret_valid.
// The rule is that no lane sets reload_pending, that is no job starts
// while the lane's last result is still held. Mutant 106 differs from
// the design only while reload_pending is set. The rule is checked from
// reset by bounded model checking only, so it is not proved: with
// RETURN_WAIT at 12 it fails, at 11 no failure was found within the
// depth of cluster_hold.sby.

`ifndef RETURN_WAIT
`define RETURN_WAIT 11
`endif

module cluster_hold_rule
  import hbs_pkg::*;
(
  input  logic                           clk,
  input  logic                           global_clock,
  input  logic                           rst_n,
  input  logic                           disp_valid,
  input  logic [15:0]                    disp_tag,
  input  logic [127:0]                   disp_data,
  input  logic                           ret_credit,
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
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // With HOLD_CYCLES a solver step is one clock cycle. Every register
  // that reload_pending depends on is clocked on the rising edge of clk,
  // none by a gate, so this model is cheaper for bounded checking and
  // holds the same traces, sampled at the rising edges.
`ifdef HOLD_CYCLES
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end
`else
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
  logic [CLUSTER_SCAN_CHAINS-1:0] past_scan_in;

  always_ff @(posedge global_clock) begin
    first_step      <= 1'b0;
    past_clk        <= clk;
    past_rst_n      <= rst_n;
    past_disp_valid <= disp_valid;
    past_disp_tag   <= disp_tag;
    past_disp_data  <= disp_data;
    past_ret_credit <= ret_credit;
    past_scan_in    <= scan_in;
  end

  // ----------------------------------------------------------------
  // Clock and inputs
  // ----------------------------------------------------------------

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
        assume (scan_in == past_scan_in);
      end
    end
  end

`endif

  // ----------------------------------------------------------------
  // Dispatch and return rules
  // ----------------------------------------------------------------

  queue_contract #(
    .BUFFER_LOOP (5)
  ) u_contract (
    .clk                (clk),
    .rst_n              (u_cluster.cluster_rst_n),
    .disp_valid         (disp_valid),
    .disp_credit        (disp_credit),
    .disp_buffer_credit (disp_buffer_credit)
  );

  // A result's credit comes 1 to RETURN_WAIT cycles after its ret_valid,
  // and no credit comes without a result. The top's return register
  // gives it 3 to 25 cycles after (hbs_return.sv, RETURN_BOUND), so the
  // bound is a condition on the top, which is not proved.
  logic       credit_owed;
  logic [4:0] credit_age;

  always_ff @(posedge clk or negedge u_cluster.cluster_rst_n) begin
    if (!u_cluster.cluster_rst_n) begin
      credit_owed <= 1'b0;
      credit_age  <= 5'd0;
    end else begin
      if (ret_valid) begin
        credit_owed <= 1'b1;
        credit_age  <= 5'd1;
      end else if (ret_credit) begin
        credit_owed <= 1'b0;
      end else if (credit_owed && (credit_age != 5'd31)) begin
        credit_age <= credit_age + 5'd1;
      end
    end
  end

  always_comb begin
    if (u_cluster.cluster_rst_n) begin
      credit_rule : assume (!ret_credit || credit_owed);
      credit_wait : assume (!(credit_owed && (32'(credit_age) >= `RETURN_WAIT)) || ret_credit);
    end
  end

  // ----------------------------------------------------------------
  // Rule
  // ----------------------------------------------------------------

  logic [LANES-1:0] reload_pending;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign reload_pending[lane] = u_cluster.g_lane[lane].u_lane.reload_pending;
  end

  always_comb begin
    hold_free : assert (reload_pending == '0);
  end

endmodule
