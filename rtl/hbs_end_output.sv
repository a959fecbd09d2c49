// ------------------------------------------------------------------
// hbs_end_output.sv   chain-end stream to the tree-hash unit
// ------------------------------------------------------------------

module hbs_end_output
  import hbs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Chain-end stream
  output logic                   end_valid,
  output logic                   end_last,
  output logic [63:0]            end_data,
  input  logic                   end_ready,

  // Contexts
  input  logic [1:0]             context_started,
  input  logic                   older_context,
  input  logic [1:0][1:0]        context_op,
  input  logic [1:0][15:0]       context_job_id,
  input  logic [1:0][31:0]       context_ots,
  input  logic [1:0][CHAINS-1:0] chain_done,
  output logic                   context_free,
  output logic                   output_active,

  // Context store read
  output logic                   read_request,
  output logic                   read_bank,
  output logic [7:0]             read_row,
  input  logic                   read_grant,
  input  logic [1:0][255:0]      read_data
);

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  logic         job_present;
  logic         header_sent;
  logic [6:0]   read_chain;
  logic [1:0]   read_flight;
  logic [255:0] row_data;
  logic [2:0]   row_beats;
  logic         row_final;
  logic         slot_free;
  logic         move_header;
  logic         move_beat;
  logic         take_row;
  logic         finish;
  logic [63:0]  header;

  assign job_present = context_started[older_context];
  assign slot_free   = ~end_valid | end_ready;
  // The header waits for the end of chain 0, so a job's output runs
  // without a long gap after its header
  assign move_header = job_present & ~header_sent & slot_free & chain_done[older_context][0];
  assign move_beat   = header_sent & (row_beats != 3'd0) & slot_free;
  assign finish      = end_valid & end_ready & end_last;
  assign header      = {context_op[older_context], 14'd0, context_job_id[older_context],
                        context_ots[older_context]};

  // A row is fetched while the previous one still holds up to three
  // beats. If the stream stalled meanwhile and the row buffer is still
  // full when the data arrives, the data is dropped and read again.
  assign read_request = job_present && read_chain < 7'(CHAINS) && read_flight == 2'b00
                        && row_beats <= 3'd3 && chain_done[older_context][read_chain];
  assign read_bank    = older_context;
  assign read_row     = ROW_CHAIN_VALUE + {1'b0, read_chain};
  assign take_row     = read_flight[1] && (row_beats == 3'd0 || (row_beats == 3'd1 && move_beat));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_sent <= 1'b0;
      read_chain  <= 7'd0;
      read_flight <= 2'b00;
      row_beats   <= 3'd0;
      row_final   <= 1'b0;
    end else begin
      read_flight <= {read_flight[0], read_request & read_grant};
      if (move_header) begin
        header_sent <= 1'b1;
      end
      if (take_row) begin
        row_beats  <= 3'd4;
        row_final  <= read_chain == 7'(CHAINS - 1);
        read_chain <= read_chain + 7'd1;
      end else if (move_beat) begin
        row_beats <= row_beats - 3'd1;
      end
      if (finish) begin
        header_sent <= 1'b0;
        read_chain  <= 7'd0;
      end
    end
  end

  // Row buffer, clocked when a row arrives or a beat leaves
  logic row_clk;

  hbs_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (take_row | move_beat),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_data <= '0;
    end else if (take_row) begin
      row_data <= read_data[older_context];
    end else begin
      row_data <= {row_data[191:0], 64'd0};
    end
  end

  // ----------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_last  <= 1'b0;
      end_data  <= 64'd0;
    end else if (move_header) begin
      end_valid <= 1'b1;
      end_last  <= 1'b0;
      end_data  <= header;
    end else if (move_beat) begin
      end_valid <= 1'b1;
      end_last  <= row_final && row_beats == 3'd1;
      end_data  <= row_data[255:192];
    end else if (end_ready) begin
      end_valid <= 1'b0;
      end_last  <= 1'b0;
    end
  end

  assign context_free  = finish;
  assign output_active = header_sent;

endmodule
