// ------------------------------------------------------------------
// queue_miter.sv   hbs_queue against its row_tag mutant
// ------------------------------------------------------------------

// Both queues take the same dispatch beats, held to the credit rules of
// queue_contract.sv, and the same fetch_ready, held to the lane rule of
// queue_tag_rule.sv. The tag rule and its helpers, proved there under the
// same input rules, are assumed of the design's queue.
module queue_miter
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

  // ----------------------------------------------------------------
  // Both queues
  // ----------------------------------------------------------------

  logic             design_disp_credit,        mutant_disp_credit;
  logic             design_disp_buffer_credit, mutant_disp_buffer_credit;
  logic [LANES-1:0] design_claim,              mutant_claim;
  logic [LANES-1:0] design_row_valid,          mutant_row_valid;
  logic [2:0]       design_row_index,          mutant_row_index;
  logic [127:0]     design_row_data,           mutant_row_data;
  job_tag_t         design_row_tag,            mutant_row_tag;
  logic [5:0]       design_jobs_waiting,       mutant_jobs_waiting;

  hbs_queue u_design (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .disp_valid         (disp_valid),
    .disp_tag           (disp_tag),
    .disp_data          (disp_data),
    .disp_credit        (design_disp_credit),
    .disp_buffer_credit (design_disp_buffer_credit),
    .fetch_ready        (fetch_ready),
    .claim              (design_claim),
    .row_valid          (design_row_valid),
    .row_index          (design_row_index),
    .row_data           (design_row_data),
    .row_tag            (design_row_tag),
    .jobs_waiting       (design_jobs_waiting)
  );

  hbs_queue_mutant u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .disp_valid         (disp_valid),
    .disp_tag           (disp_tag),
    .disp_data          (disp_data),
    .disp_credit        (mutant_disp_credit),
    .disp_buffer_credit (mutant_disp_buffer_credit),
    .fetch_ready        (fetch_ready),
    .claim              (mutant_claim),
    .row_valid          (mutant_row_valid),
    .row_index          (mutant_row_index),
    .row_data           (mutant_row_data),
    .row_tag            (mutant_row_tag),
    .jobs_waiting       (mutant_jobs_waiting)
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

  // ----------------------------------------------------------------
  // Memories
  // ----------------------------------------------------------------

  // The memory stand-ins return free data. Both queues' memories see the
  // same enables, addresses and write data at every step (asserted
  // below), so real memories would return the same data to both.
  always_comb begin
    assume (u_design.u_sram0.u_macro.read_data == u_mutant.u_sram0.u_macro.read_data);
    assume (u_design.u_sram1.u_macro.read_data == u_mutant.u_sram1.u_macro.read_data);
  end

  // ----------------------------------------------------------------
  // Input rules and tag rule
  // ----------------------------------------------------------------

  // queue_tag_facts of queue_tag_rule.sv on the design's queue: the
  // credit and lane rules, and, read with QUEUE_FACTS_ASSUMED, the tag
  // rule and its helpers, proved there for a queue under these rules
  logic [QUEUE_SLOTS-1:0] tag_enable;
  logic [2:0]             issue_valid;
  logic [2:0][LANES-1:0]  issue_lane;
  logic [2:0][2:0]        issue_row;

  for (genvar slot = 0; slot < QUEUE_SLOTS; slot++) begin : g_slot
    assign tag_enable[slot] = u_design.g_tag[slot].u_tag_gate.enable;
  end

  for (genvar stage = 0; stage < 3; stage++) begin : g_issue
    assign issue_valid[stage] = u_design.issue_valid[stage];
    assign issue_lane[stage]  = u_design.issue_lane[stage];
    assign issue_row[stage]   = u_design.issue_row[stage];
  end

  queue_tag_facts u_facts (
    .clk                (clk),
    .rst_n              (rst_n),
    .disp_valid         (disp_valid),
    .disp_credit        (design_disp_credit),
    .disp_buffer_credit (design_disp_buffer_credit),
    .fetch_ready        (fetch_ready),
    .claim              (design_claim),
    .row_valid          (design_row_valid),
    .row_index          (design_row_index),
    .jobs_waiting       (design_jobs_waiting),
    .tag_enable         (tag_enable),
    .read_active        (u_design.read_active),
    .read_slot          (u_design.read_slot),
    .write_slot         (u_design.write_slot),
    .claims_open        (u_design.claims_open),
    .read_turn          (u_design.read_turn),
    .claim_turn         (u_design.claim_turn),
    .read_row           (u_design.read_row),
    .issue_valid        (issue_valid),
    .issue_lane         (issue_lane),
    .issue_row          (issue_row),
    .row_full           (u_design.row_full),
    .write_beat         (u_design.write_beat),
    .arrival_beat       (u_design.arrival_beat),
    .beat_valid         (u_design.beat_valid)
  );

  // ----------------------------------------------------------------
  // Common start
  // ----------------------------------------------------------------

  // Registers without reset power up equal, row_tag aside
  always_comb begin
    if (first_step) begin
      assume (u_design.beat_tag        == u_mutant.beat_tag);
      assume (u_design.beat_data       == u_mutant.beat_data);
      assume (u_design.sram_write_data == u_mutant.sram_write_data);
      assume (u_design.row_data        == u_mutant.row_data);
      assume (u_design.u_write_data_gate.u_cell.enable_latched
              == u_mutant.u_write_data_gate.u_cell.enable_latched);
    end
  end

  for (genvar row = 0; row < 6; row++) begin : g_start_row
    always_comb begin
      if (first_step) begin
        assume (u_design.g_buffer_row[row].stored == u_mutant.g_buffer_row[row].stored);
        assume (u_design.g_buffer_row[row].u_buffer_gate.u_cell.enable_latched
                == u_mutant.g_buffer_row[row].u_buffer_gate.u_cell.enable_latched);
      end
    end
  end

  for (genvar slot = 0; slot < QUEUE_SLOTS; slot++) begin : g_start_tag
    always_comb begin
      if (first_step) begin
        assume (u_design.g_tag[slot].stored == u_mutant.g_tag[slot].stored);
        assume (u_design.g_tag[slot].u_tag_gate.u_cell.enable_latched
                == u_mutant.g_tag[slot].u_tag_gate.u_cell.enable_latched);
      end
    end
  end

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------

  // row_tag is compared where a lane takes it: each lane loads its
  // next_tag only at a rising edge of its row 0 gate, whose enable is
  // row_valid[lane] && (row_index == 0) (hbs_lane.sv:141-160)
  always_comb begin
    port_disp_credit        : assert (design_disp_credit        == mutant_disp_credit);
    port_disp_buffer_credit : assert (design_disp_buffer_credit == mutant_disp_buffer_credit);
    port_claim              : assert (design_claim              == mutant_claim);
    port_row_valid          : assert (design_row_valid          == mutant_row_valid);
    port_row_index          : assert (design_row_index          == mutant_row_index);
    port_row_data           : assert (design_row_data           == mutant_row_data);
    port_jobs_waiting       : assert (design_jobs_waiting       == mutant_jobs_waiting);
    if ((design_row_valid != '0) && (design_row_index == 3'd0)) begin
      port_row_tag : assert (design_row_tag == mutant_row_tag);
    end
  end

  // The bad input is checked at the ports alone, so that its trace shows
  // the divergence where a lane takes the tag.
`ifndef MITER_PORTS_ONLY
  // ----------------------------------------------------------------
  // Register correspondence
  // ----------------------------------------------------------------

  // Every register but row_tag matches. The mutant's row_tag holds the
  // slot's tag from the cycle before the design loads it, and that tag
  // is not rewritten in between, so both hold it while row 0 goes out.
  always_comb begin
    assert (u_design.beat_valid         == u_mutant.beat_valid);
    assert (u_design.arrival_beat       == u_mutant.arrival_beat);
    assert (u_design.beat_tag           == u_mutant.beat_tag);
    assert (u_design.beat_data          == u_mutant.beat_data);
    assert (u_design.row_full           == u_mutant.row_full);
    assert (u_design.write_beat         == u_mutant.write_beat);
    assert (u_design.write_base         == u_mutant.write_base);
    assert (u_design.write_slot         == u_mutant.write_slot);
    assert (u_design.disp_buffer_credit == u_mutant.disp_buffer_credit);
    assert (u_design.claim_turn         == u_mutant.claim_turn);
    assert (u_design.jobs_waiting       == u_mutant.jobs_waiting);
    assert (u_design.claims_open        == u_mutant.claims_open);
    assert (u_design.read_row           == u_mutant.read_row);
    assert (u_design.read_base          == u_mutant.read_base);
    assert (u_design.read_slot          == u_mutant.read_slot);
    assert (u_design.read_turn          == u_mutant.read_turn);
    assert (u_design.disp_credit        == u_mutant.disp_credit);
    assert (u_design.sram_enable        == u_mutant.sram_enable);
    assert (u_design.sram_write         == u_mutant.sram_write);
    assert (u_design.sram_address       == u_mutant.sram_address);
    assert (u_design.sram_write_data    == u_mutant.sram_write_data);
    assert (u_design.row_data           == u_mutant.row_data);
    assert (u_design.u_write_data_gate.u_cell.enable_latched
            == u_mutant.u_write_data_gate.u_cell.enable_latched);
  end

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage
    always_comb begin
      assert (u_design.issue_valid[stage] == u_mutant.issue_valid[stage]);
      assert (u_design.issue_lane[stage]  == u_mutant.issue_lane[stage]);
      assert (u_design.issue_row[stage]   == u_mutant.issue_row[stage]);
    end
  end

  for (genvar row = 0; row < 6; row++) begin : g_row
    always_comb begin
      assert (u_design.g_buffer_row[row].stored == u_mutant.g_buffer_row[row].stored);
      assert (u_design.g_buffer_row[row].u_buffer_gate.u_cell.enable_latched
              == u_mutant.g_buffer_row[row].u_buffer_gate.u_cell.enable_latched);
    end
  end

  for (genvar slot = 0; slot < QUEUE_SLOTS; slot++) begin : g_tag
    always_comb begin
      assert (u_design.g_tag[slot].stored == u_mutant.g_tag[slot].stored);
      assert (u_design.g_tag[slot].u_tag_gate.u_cell.enable_latched
              == u_mutant.g_tag[slot].u_tag_gate.u_cell.enable_latched);
    end
  end

  // The mutant loads row_tag in the cycle after the read of row 0, the
  // design a cycle later. Between the two, read_slot stays (stage0_read)
  // and its tag is not rewritten (tag_slot_free).
  always_comb begin
    if (u_design.issue_valid[1] && (u_design.issue_row[1] == 3'd0)) begin
      tag_ahead : assert (u_mutant.row_tag == u_design.read_slot_tag);
    end
    if (u_design.issue_valid[2] && (u_design.issue_row[2] == 3'd0)) begin
      tag_same : assert (u_design.row_tag == u_mutant.row_tag);
    end
  end

`endif

endmodule
