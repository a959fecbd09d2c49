// ------------------------------------------------------------------
// queue_contract.sv   dispatch credit rules of a cluster queue
// ------------------------------------------------------------------

// The top's scheduler starts a job for a cluster only while it holds the
// cluster's buffer credit and fewer than QUEUE_SLOTS of its slot credits
// are out (hbs_scheduler.sv, older_allowed), and the builder drives the
// job's six beats three to eight cycles later. Seen at the queue's ports,
// a job's first beat therefore comes only after the previous job's
// disp_buffer_credit, and while fewer than QUEUE_SLOTS first beats are
// not yet answered by a disp_credit. The rules count from the queue's
// reset, which the top releases with the scheduler's.
module queue_contract
  import hbs_pkg::*;
#(
  // Cycles from a disp_buffer_credit to the first beat that it frees at
  // the earliest. 1 takes any later cycle. In the top the scheduler
  // registers the credit twice and a job started in cycle T drives its
  // first beat in T + 3 (hbs_builder.sv), which makes 5.
  parameter int BUFFER_LOOP = 1
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic disp_valid,
  input  logic disp_credit,
  input  logic disp_buffer_credit
);

  logic [2:0] port_beat;
  logic       buffer_held;
  logic [5:0] slots_out;
  logic [2:0] buffer_wait;
  logic       first_beat;

  assign first_beat = disp_valid && (port_beat == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_beat   <= 3'd0;
      buffer_held <= 1'b1;
      slots_out   <= 6'd0;
      buffer_wait <= 3'd7;
    end else begin
      if (disp_valid) begin
        port_beat <= (port_beat == 3'd5) ? 3'd0 : port_beat + 3'd1;
      end
      if (first_beat) begin
        buffer_held <= 1'b0;
      end else if (disp_buffer_credit) begin
        buffer_held <= 1'b1;
      end
      slots_out <= slots_out + 6'(first_beat) - 6'(disp_credit);
      if (disp_buffer_credit) begin
        buffer_wait <= 3'd0;
      end else if (buffer_wait != 3'd7) begin
        buffer_wait <= buffer_wait + 3'd1;
      end
    end
  end

  always_comb begin
    if (rst_n && first_beat) begin
`ifndef NO_BUFFER_RULE
      buffer_rule : assume (buffer_held && (32'(buffer_wait) >= BUFFER_LOOP - 1));
`endif
      slot_rule   : assume (slots_out < 6'(QUEUE_SLOTS));
    end
  end

endmodule
