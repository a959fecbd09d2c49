// ------------------------------------------------------------------
// hbs_return_arbiter.sv   lane results to the cluster return port
// ------------------------------------------------------------------

module hbs_return_arbiter
  import hbs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Lanes
  input  logic [LANES-1:0]        result_valid,
  input  logic [LANES-1:0][255:0] result_data,
  input  job_tag_t [LANES-1:0]    result_tag,
  output logic [LANES-1:0]        result_taken,

  // Return port
  output logic                    ret_valid,
  output job_tag_t                ret_tag,
  output logic [255:0]            ret_data,
  input  logic                    ret_credit
);

  // ----------------------------------------------------------------
  // Credit and lane order
  // ----------------------------------------------------------------

  // Lanes claim jobs in a fixed rotation, so taking results in the same
  // rotation returns them in dispatch order
  logic             credit_return;
  logic             credit;
  logic [LANES-1:0] return_turn;
  logic             take;

  assign take         = credit && ((result_valid & return_turn) != '0);
  assign result_taken = take ? return_turn : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credit        <= 1'b1;
      return_turn   <= LANES'(1);
      ret_valid     <= 1'b0;
    end else begin
      credit_return <= ret_credit;
      ret_valid     <= take;
      if (take) begin
        credit      <= 1'b0;
        return_turn <= {return_turn[LANES-2:0], return_turn[LANES-1]};
      end else if (credit_return) begin
        credit      <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Return port register
  // ----------------------------------------------------------------

  logic         return_clk;
  job_tag_t     selected_tag;
  logic [255:0] selected_data;

  always_comb begin
    selected_tag  = '0;
    selected_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (return_turn[lane]) begin
        selected_tag  = result_tag[lane];
        selected_data = result_data[lane];
      end
    end
  end

  hbs_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    ret_tag  <= selected_tag;
    ret_data <= selected_data;
  end

endmodule
