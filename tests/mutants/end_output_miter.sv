// ------------------------------------------------------------------
// end_output_miter.sv   hbs_end_output against its mutant
// ------------------------------------------------------------------

module end_output_miter
  import hbs_pkg::*;
(
  input  logic                   clk,
  input  logic                   global_clock,
  input  logic                   rst_n,
  input  logic                   end_ready,
  input  logic [1:0]             context_started,
  input  logic                   older_context,
  input  logic [1:0][1:0]        context_op,
  input  logic [1:0][15:0]       context_job_id,
  input  logic [1:0][31:0]       context_ots,
  input  logic [1:0][CHAINS-1:0] chain_done,
  input  logic                   read_grant,
  input  logic [1:0][255:0]      read_data
);

  // ----------------------------------------------------------------
  // Both blocks
  // ----------------------------------------------------------------

  logic        design_end_valid,     mutant_end_valid;
  logic        design_end_last,      mutant_end_last;
  logic [63:0] design_end_data,      mutant_end_data;
  logic        design_context_free,  mutant_context_free;
  logic        design_output_active, mutant_output_active;
  logic        design_read_request,  mutant_read_request;
  logic        design_read_bank,     mutant_read_bank;
  logic [7:0]  design_read_row,      mutant_read_row;

  hbs_end_output u_design (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .end_valid       (design_end_valid),
    .end_last        (design_end_last),
    .end_data        (design_end_data),
    .end_ready       (end_ready),
    .context_started (context_started),
    .older_context   (older_context),
    .context_op      (context_op),
    .context_job_id  (context_job_id),
    .context_ots     (context_ots),
    .chain_done      (chain_done),
    .context_free    (design_context_free),
    .output_active   (design_output_active),
    .read_request    (design_read_request),
    .read_bank       (design_read_bank),
    .read_row        (design_read_row),
    .read_grant      (read_grant),
    .read_data       (read_data)
  );

  hbs_end_output_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .end_valid       (mutant_end_valid),
    .end_last        (mutant_end_last),
    .end_data        (mutant_end_data),
    .end_ready       (end_ready),
    .context_started (context_started),
    .older_context   (older_context),
    .context_op      (context_op),
    .context_job_id  (context_job_id),
    .context_ots     (context_ots),
    .chain_done      (chain_done),
    .context_free    (mutant_context_free),
    .output_active   (mutant_output_active),
    .read_request    (mutant_read_request),
    .read_bank       (mutant_read_bank),
    .read_row        (mutant_read_row),
    .read_grant      (read_grant),
    .read_data       (read_data)
  );

  // ----------------------------------------------------------------
  // Step history
  // ----------------------------------------------------------------

  // Registers on global_clock advance once per solver step. The script
  // turns them into plain state before the clock model is built.
  logic                   first_step = 1'b1;
  logic                   past_clk;
  logic                   past_rst_n;
  logic                   past_end_ready;
  logic [1:0]             past_context_started;
  logic                   past_older_context;
  logic [1:0][1:0]        past_context_op;
  logic [1:0][15:0]       past_context_job_id;
  logic [1:0][31:0]       past_context_ots;
  logic [1:0][CHAINS-1:0] past_chain_done;
  logic                   past_read_grant;
  logic [1:0][255:0]      past_read_data;

  always_ff @(posedge global_clock) begin
    first_step           <= 1'b0;
    past_clk             <= clk;
    past_rst_n           <= rst_n;
    past_end_ready       <= end_ready;
    past_context_started <= context_started;
    past_older_context   <= older_context;
    past_context_op      <= context_op;
    past_context_job_id  <= context_job_id;
    past_context_ots     <= context_ots;
    past_chain_done      <= chain_done;
    past_read_grant      <= read_grant;
    past_read_data       <= read_data;
  end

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
        assume (end_ready == past_end_ready);
        assume (context_started == past_context_started);
        assume (older_context == past_older_context);
        assume (context_op == past_context_op);
        assume (context_job_id == past_context_job_id);
        assume (context_ots == past_context_ots);
        assume (chain_done == past_chain_done);
        assume (read_grant == past_read_grant);
        assume (read_data == past_read_data);
      end
    end
  end

  // ----------------------------------------------------------------
  // Common start
  // ----------------------------------------------------------------

  always_comb begin
    if (first_step) begin
      assume (u_design.header_sent == u_mutant.header_sent);
      assume (u_design.read_chain  == u_mutant.read_chain);
      assume (u_design.read_flight == u_mutant.read_flight);
      assume (u_design.row_beats   == u_mutant.row_beats);
      assume (u_design.row_final   == u_mutant.row_final);
      assume (u_design.row_data    == u_mutant.row_data);
      assume (u_design.end_valid   == u_mutant.end_valid);
      assume (u_design.end_last    == u_mutant.end_last);
      assume (u_design.end_data    == u_mutant.end_data);
      assume (u_design.u_row_gate.u_cell.enable_latched == u_mutant.u_row_gate.u_cell.enable_latched);
    end
  end

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------

  always_comb begin
    port_end_valid     : assert (design_end_valid     == mutant_end_valid);
    port_end_last      : assert (design_end_last      == mutant_end_last);
    port_end_data      : assert (design_end_data      == mutant_end_data);
    port_context_free  : assert (design_context_free  == mutant_context_free);
    port_output_active : assert (design_output_active == mutant_output_active);
    port_read_request  : assert (design_read_request  == mutant_read_request);
    port_read_bank     : assert (design_read_bank     == mutant_read_bank);
    port_read_row      : assert (design_read_row      == mutant_read_row);
  end

  // ----------------------------------------------------------------
  // Register correspondence
  // ----------------------------------------------------------------

  // row_final may differ only while no row is held
  always_comb begin
    assert (u_design.header_sent == u_mutant.header_sent);
    assert (u_design.read_chain  == u_mutant.read_chain);
    assert (u_design.read_flight == u_mutant.read_flight);
    assert (u_design.row_beats   == u_mutant.row_beats);
    assert (u_design.row_data    == u_mutant.row_data);
    assert (u_design.end_valid   == u_mutant.end_valid);
    assert (u_design.end_last    == u_mutant.end_last);
    assert (u_design.end_data    == u_mutant.end_data);
    assert (u_design.u_row_gate.u_cell.enable_latched == u_mutant.u_row_gate.u_cell.enable_latched);
    if (u_design.row_beats != 3'd0) begin
      assert (u_design.row_final == u_mutant.row_final);
    end
  end

endmodule
