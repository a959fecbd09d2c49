// ------------------------------------------------------------------
// queue_tag_rule.sv   no tag is written into the slot being read
// ------------------------------------------------------------------

// queue_tag_rule is hbs_queue alone, with the dispatch data free, the
// dispatch beats held to the credit rules of queue_contract.sv and the
// lanes' fetch_ready to the lane rule below. The rule is that no slot's
// tag register is clocked while a read is active on that slot, which
// the proof of mutant 99 needs. queue_tag_facts holds the input rules,
// the rule and the helper invariants that make it inductive. It asserts
// the rule and the helpers, or, with QUEUE_FACTS_ASSUMED, assumes them,
// as the miter of mutant 99 does once this proof has passed under the
// same input rules.

`ifdef QUEUE_FACTS_ASSUMED
`define QUEUE_FACT(name, expr) name : assume (expr);
`else
`define QUEUE_FACT(name, expr) name : assert (expr);
`endif

module queue_tag_facts
  import hbs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Ports
  input  logic                   disp_valid,
  input  logic                   disp_credit,
  input  logic                   disp_buffer_credit,
  input  logic [LANES-1:0]       fetch_ready,
  input  logic [LANES-1:0]       claim,
  input  logic [LANES-1:0]       row_valid,
  input  logic [2:0]             row_index,
  input  logic [5:0]             jobs_waiting,

  // Queue state
  input  logic [QUEUE_SLOTS-1:0] tag_enable,
  input  logic                   read_active,
  input  logic [5:0]             read_slot,
  input  logic [5:0]             write_slot,
  input  logic [1:0]             claims_open,
  input  logic [LANES-1:0]       read_turn,
  input  logic [LANES-1:0]       claim_turn,
  input  logic [2:0]             read_row,
  input  logic [2:0]             issue_valid,
  input  logic [2:0][LANES-1:0]  issue_lane,
  input  logic [2:0][2:0]        issue_row,
  input  logic [5:0]             row_full,
  input  logic [2:0]             write_beat,
  input  logic [2:0]             arrival_beat,
  input  logic                   beat_valid
);

  queue_contract u_contract (
    .clk                (clk),
    .rst_n              (rst_n),
    .disp_valid         (disp_valid),
    .disp_credit        (disp_credit),
    .disp_buffer_credit (disp_buffer_credit)
  );

  // ----------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------

  // A lane's fetch_ready is low while its claim waits for the sixth row:
  // fetch_ready is !next_claimed && !reload_pending, and next_claimed
  // holds fetch_pending, which a claim sets and the sixth row clears
  // (hbs_lane.sv:95-96 and :117-121). The copy below is that register,
  // reset with the queue as the lanes are.
  logic [LANES-1:0] fetch_pending;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_pending[lane] <= 1'b0;
      end else if (claim[lane]) begin
        fetch_pending[lane] <= 1'b1;
      end else if (row_valid[lane] && (row_index == 3'd5)) begin
        fetch_pending[lane] <= 1'b0;
      end
    end

    always_comb begin
      lane_fetch : assume (!(fetch_ready[lane] && fetch_pending[lane]));
    end
  end

  // ----------------------------------------------------------------
  // Rule
  // ----------------------------------------------------------------

  logic [QUEUE_SLOTS-1:0] read_slot_hot;

  for (genvar slot = 0; slot < QUEUE_SLOTS; slot++) begin : g_slot
    assign read_slot_hot[slot] = (read_slot == 6'(slot));
  end

  always_comb begin
    `QUEUE_FACT(tag_slot_free, !(rst_n && read_active && ((tag_enable & read_slot_hot) != '0)))
  end

  // ----------------------------------------------------------------
  // Helper invariants
  // ----------------------------------------------------------------

  // They make the rule inductive for k-induction. The read and claim
  // order is the one of cluster_start_rule.sv, with the lane register
  // copy above.
`ifndef NO_TAG_RULE_HELPERS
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

  logic [LANES-1:0] pending_claims;

  always_comb begin
    pending_claims = '0;
    for (int index = 0; index < LANES; index++) begin
      if (index < 32'(claims_open)) begin
        pending_claims = pending_claims | rotate(read_turn, index);
      end
    end
  end

  always_comb begin
    `QUEUE_FACT(read_turn_hot,   one_hot(read_turn))
    `QUEUE_FACT(claim_turn_next, claim_turn == rotate(read_turn, 32'(claims_open)))
    `QUEUE_FACT(claims_pending,  (pending_claims & ~fetch_pending) == '0)
    `QUEUE_FACT(read_row_idle,   (claims_open != '0) || (read_row == 3'd0))
    `QUEUE_FACT(read_row_range,  read_row <= 3'd5)
    `QUEUE_FACT(read_row_issued, (read_row == 3'd0) || issue_valid[0])
    `QUEUE_FACT(stage0_read,     !(issue_valid[0] && (issue_row[0] != 3'd5))
                                 || ((claims_open != '0) && (read_turn == issue_lane[0])
                                     && (read_row == issue_row[0] + 3'd1)))
    `QUEUE_FACT(stage0_done,     !(issue_valid[0] && (issue_row[0] == 3'd5))
                                 || ((read_row == 3'd0) && (read_turn == rotate(issue_lane[0], 1))))
  end

  for (genvar stage = 0; stage < 3; stage++) begin : g_helper_stage
    always_comb begin
      `QUEUE_FACT(stage_lane,    !issue_valid[stage] || one_hot(issue_lane[stage]))
      `QUEUE_FACT(stage_row,     !issue_valid[stage] || (issue_row[stage] <= 3'd5))
      `QUEUE_FACT(stage_pending, !issue_valid[stage] || ((issue_lane[stage] & ~fetch_pending) == '0))
      `QUEUE_FACT(stage_claim,   !issue_valid[stage] || ((issue_lane[stage] & pending_claims) == '0)
                                 || ((issue_lane[stage] == read_turn) && (issue_row[stage] < read_row)))
    end
    if (stage > 0) begin : g_order
      always_comb begin
        `QUEUE_FACT(stage_order_next, !(issue_valid[stage] && (issue_row[stage] != 3'd5))
                                      || (issue_valid[stage - 1]
                                          && (issue_lane[stage - 1] == issue_lane[stage])
                                          && (issue_row[stage - 1] == issue_row[stage] + 3'd1)))
        `QUEUE_FACT(stage_order_last, !(issue_valid[stage - 1] && (issue_row[stage - 1] != 3'd0))
                                      || (issue_valid[stage]
                                          && (issue_lane[stage] == issue_lane[stage - 1])
                                          && (issue_row[stage] + 3'd1 == issue_row[stage - 1])))
      end
    end
  end

  // Write side. The beats of the open job, from its first beat to its
  // sixth write, are in the beat register, in buffer rows from
  // write_beat on, or written. Every first beat not yet answered by a
  // slot credit is a job in the queue, the open job, or a credit on its
  // way, and the slots from read_slot to write_slot hold the queue's
  // jobs.
  int   port_beats;
  int   buffered;
  int   job_beats;
  logic job_open;

  always_comb begin
    buffered = 0;
    for (int row = 0; row < 6; row++) begin
      buffered += int'(row_full[row]);
    end
  end

  assign port_beats = int'(u_contract.port_beat);
  assign job_beats  = int'(write_beat) + buffered + int'(beat_valid);
  assign job_open   = !u_contract.buffer_held && !disp_buffer_credit;

  for (genvar row = 0; row < 6; row++) begin : g_helper_row
    always_comb begin
      `QUEUE_FACT(buffer_rows, row_full[row] == (((row - int'(write_beat) + 6) % 6) < buffered))
    end
  end

  always_comb begin
    `QUEUE_FACT(arrival_next, int'(arrival_beat) == (int'(write_beat) + buffered) % 6)
    `QUEUE_FACT(port_next,    port_beats == (int'(arrival_beat) + int'(beat_valid)) % 6)
    `QUEUE_FACT(job_closed,   job_open || ((port_beats == 0) && (job_beats == 0)
                                           && !(u_contract.buffer_held && disp_buffer_credit)))
    `QUEUE_FACT(job_count,    !job_open || ((job_beats >= 1) && (job_beats <= 6)
                                            && ((port_beats == 0) == (job_beats == 6))))
    `QUEUE_FACT(slots_count,  int'(u_contract.slots_out)
                              == int'(jobs_waiting) + int'(claims_open) + int'(disp_credit) + int'(job_open))
    `QUEUE_FACT(slots_bound,  u_contract.slots_out <= 6'(QUEUE_SLOTS))
    `QUEUE_FACT(slot_range,   (int'(write_slot) < QUEUE_SLOTS) && (int'(read_slot) < QUEUE_SLOTS))
    `QUEUE_FACT(slot_span,    int'(write_slot)
                              == (int'(read_slot) + int'(jobs_waiting) + int'(claims_open)) % QUEUE_SLOTS)
  end
`endif

endmodule

module queue_tag_rule
  import hbs_pkg::*;
(
  input  logic             clk,
  input  logic             global_clock,
  input  logic             rst_n,
  input  logic             disp_valid,
  input  job_tag_t         disp_tag,
  input  logic [127:0]     disp_data,
  input  logic [LANES-1:0] fetch_ready
);

  logic             disp_credit;
  logic             disp_buffer_credit;
  logic [LANES-1:0] claim;
  logic [LANES-1:0] row_valid;
  logic [2:0]       row_index;
  logic [127:0]     row_data;
  job_tag_t         row_tag;
  logic [5:0]       jobs_waiting;

  hbs_queue u_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .disp_valid         (disp_valid),
    .disp_tag           (disp_tag),
    .disp_data          (disp_data),
    .disp_credit        (disp_credit),
    .disp_buffer_credit (disp_buffer_credit),
    .fetch_ready        (fetch_ready),
    .claim              (claim),
    .row_valid          (row_valid),
    .row_index          (row_index),
    .row_data           (row_data),
    .row_tag            (row_tag),
    .jobs_waiting       (jobs_waiting)
  );

  logic [QUEUE_SLOTS-1:0] tag_enable;
  logic [2:0]             issue_valid;
  logic [2:0][LANES-1:0]  issue_lane;
  logic [2:0][2:0]        issue_row;

  for (genvar slot = 0; slot < QUEUE_SLOTS; slot++) begin : g_slot
    assign tag_enable[slot] = u_queue.g_tag[slot].u_tag_gate.enable;
  end

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage
    assign issue_valid[stage] = u_queue.issue_valid[stage];
    assign issue_lane[stage]  = u_queue.issue_lane[stage];
    assign issue_row[stage]   = u_queue.issue_row[stage];
  end

  queue_tag_facts u_facts (
    .clk                (clk),
    .rst_n              (rst_n),
    .disp_valid         (disp_valid),
    .disp_credit        (disp_credit),
    .disp_buffer_credit (disp_buffer_credit),
    .fetch_ready        (fetch_ready),
    .claim              (claim),
    .row_valid          (row_valid),
    .row_index          (row_index),
    .jobs_waiting       (jobs_waiting),
    .tag_enable         (tag_enable),
    .read_active        (u_queue.read_active),
    .read_slot          (u_queue.read_slot),
    .write_slot         (u_queue.write_slot),
    .claims_open        (u_queue.claims_open),
    .read_turn          (u_queue.read_turn),
    .claim_turn         (u_queue.claim_turn),
    .read_row           (u_queue.read_row),
    .issue_valid        (issue_valid),
    .issue_lane         (issue_lane),
    .issue_row          (issue_row),
    .row_full           (u_queue.row_full),
    .write_beat         (u_queue.write_beat),
    .arrival_beat       (u_queue.arrival_beat),
    .beat_valid         (u_queue.beat_valid)
  );

  // ----------------------------------------------------------------
  // Step history
  // ----------------------------------------------------------------

  logic             first_step = 1'b1;
  logic             past_clk;
  logic             past_rst_n;
  logic             past_disp_valid;
  job_tag_t         past_disp_tag;
  logic [127:0]     past_disp_data;
  logic [LANES-1:0] past_fetch_ready;

  always_ff @(posedge global_clock) begin
    first_step       <= 1'b0;
    past_clk         <= clk;
    past_rst_n       <= rst_n;
    past_disp_valid  <= disp_valid;
    past_disp_tag    <= disp_tag;
    past_disp_data   <= disp_data;
    past_fetch_ready <= fetch_ready;
  end

  // ----------------------------------------------------------------
  // Clock and inputs
  // ----------------------------------------------------------------

  // The queue's reset comes from the cluster's reset synchronizer, so it
  // rises only with a rising edge (reset_timing of cluster_start_rule.sv)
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
        assume (disp_valid == past_disp_valid);
        assume (disp_tag == past_disp_tag);
        assume (disp_data == past_disp_data);
        assume (fetch_ready == past_fetch_ready);
      end
    end
  end

endmodule
