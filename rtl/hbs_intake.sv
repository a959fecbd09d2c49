// ------------------------------------------------------------------
// hbs_intake.sv   descriptor parser and context registers
// ------------------------------------------------------------------

module hbs_intake
  import hbs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Job stream
  input  logic             job_valid,
  input  logic             job_last,
  input  logic [63:0]      job_data,
  output logic             job_ready,
  input  logic             intake_hold,

  // Context bookkeeping
  input  logic             context_free,
  output logic [1:0]       context_busy,
  output logic [1:0]       context_started,
  output logic             older_context,
  output logic             start_valid,
  output logic             start_context,

  // Context registers
  output logic [1:0][1:0]  context_op,
  output logic [1:0][15:0] context_job_id,
  output logic [1:0][31:0] context_layer,
  output logic [1:0][63:0] context_tree,
  output logic [1:0][31:0] context_ots,

  // Digest to the digit unit
  output logic             digest_valid,
  output logic             digest_context,
  output logic [1:0]       digest_index,
  output logic [63:0]      digest_data,

  // Context store write
  output logic             write_request,
  output logic             write_bank,
  output logic [7:0]       write_row,
  output logic [255:0]     write_data,
  input  logic             write_grant,

  // Counter events
  output logic             event_accepted,
  output logic             accepted_context,
  output logic             event_dropped
);

  // ----------------------------------------------------------------
  // Accept stage
  // ----------------------------------------------------------------

  logic       accept;
  logic       first_beat;
  logic       in_descriptor;
  logic [8:0] accept_index;
  logic       allocate_pointer;
  logic       output_pointer;
  logic       current_context;
  logic [1:0] busy;
  logic [1:0] started;
  logic [1:0] current_op;

  assign accept     = job_valid & job_ready;
  assign first_beat = accept & ~in_descriptor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_descriptor <= 1'b0;
      accept_index  <= 9'd0;
    end else if (accept) begin
      in_descriptor <= ~job_last;
      if (job_last) begin
        accept_index <= 9'd0;
      end else if (accept_index != 9'h1ff) begin
        accept_index <= accept_index + 9'd1;
      end
    end
  end

  // Beat register
  logic        beat_valid;
  logic        beat_last;
  logic [8:0]  beat_index;
  logic [63:0] beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
      beat_index <= 9'd0;
      beat_data  <= 64'd0;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        beat_last  <= job_last;
        beat_index <= accept_index;
        beat_data  <= job_data;
      end
    end
  end

  // ----------------------------------------------------------------
  // Descriptor layout
  // ----------------------------------------------------------------

  function automatic logic [8:0] last_index(input logic [1:0] op);
    case (op)
      OP_KEYGEN: return 9'd10;
      OP_SIGN:   return 9'd14;
      default:   return 9'd278;
    endcase
  endfunction

  function automatic logic is_row_beat(input logic [1:0] op, input logic [8:0] index);
    if (op == OP_VERIFY) begin
      return (index >= 9'd3 && index <= 9'd6) || (index >= 9'd11 && index <= 9'd278);
    end
    return index >= 9'd3 && index <= 9'd10;
  endfunction

  function automatic logic is_digest_beat(input logic [1:0] op, input logic [8:0] index);
    if (op == OP_VERIFY) begin
      return index >= 9'd7 && index <= 9'd10;
    end
    return op == OP_SIGN && index >= 9'd11 && index <= 9'd14;
  endfunction

  // Rows close on beats 6, 10 and 14, 18 .. 278, always the fourth of four
  function automatic logic closes_row(input logic [1:0] op, input logic [8:0] index);
    return is_row_beat(op, index) && index[1:0] == 2'd2;
  endfunction

  function automatic logic [7:0] row_of(input logic [1:0] op, input logic [8:0] index);
    if (index <= 9'd6) begin
      return ROW_PUB_SEED;
    end
    if (op != OP_VERIFY) begin
      return ROW_SK_SEED;
    end
    return ROW_CHAIN_VALUE + 8'((index - 9'd11) >> 2);
  endfunction

  // ----------------------------------------------------------------
  // Parse stage
  // ----------------------------------------------------------------

  logic       discard;
  logic       start_pending;
  logic       beat_op_bad;
  logic [1:0] beat_op;
  logic       beat_is_body;
  logic       complete;
  logic       drop;
  logic       enter_discard;

  assign beat_op      = (beat_index == 9'd0) ? beat_data[63:62] : current_op;
  assign beat_op_bad  = beat_op == 2'd3;
  assign beat_is_body = beat_valid & ~discard & ~beat_op_bad;

  always_comb begin
    complete      = 1'b0;
    drop          = 1'b0;
    enter_discard = 1'b0;
    if (beat_valid) begin
      if (discard || beat_op_bad) begin
        drop          = beat_last;
        enter_discard = ~beat_last;
      end else if (beat_index == last_index(beat_op)) begin
        complete      = beat_last;
        enter_discard = ~beat_last;
      end else begin
        drop = beat_last;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard    <= 1'b0;
      current_op <= 2'd0;
    end else begin
      if (beat_valid && beat_index == 9'd0) begin
        current_op <= beat_data[63:62];
      end
      if (drop || complete) begin
        discard <= 1'b0;
      end else if (enter_discard) begin
        discard <= 1'b1;
      end
    end
  end

  // Context registers, one clock gate per header beat and context
  logic [1:0][1:0]  op_register;
  logic [1:0][15:0] job_id_register;
  logic [1:0][31:0] layer_register;
  logic [1:0][63:0] tree_register;
  logic [1:0][31:0] ots_register;
  logic [1:0][2:0]  header_clk;

  for (genvar c = 0; c < 2; c++) begin : g_context
    for (genvar b = 0; b < 3; b++) begin : g_beat
      hbs_clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_valid && !discard && current_context == 1'(c) && beat_index == 9'(b)),
        .test_enable (scan_en),
        .gated_clk   (header_clk[c][b])
      );
    end

    logic [1:0]  op;
    logic [15:0] job_id;
    logic [31:0] layer;
    logic [63:0] tree;
    logic [31:0] ots;

    always_ff @(posedge header_clk[c][0] or negedge rst_n) begin
      if (!rst_n) begin
        op     <= 2'd0;
        job_id <= 16'd0;
        layer  <= 32'd0;
      end else begin
        op     <= beat_data[63:62];
        job_id <= beat_data[47:32];
        layer  <= beat_data[31:0];
      end
    end

    always_ff @(posedge header_clk[c][1] or negedge rst_n) begin
      if (!rst_n) begin
        tree <= 64'd0;
      end else begin
        tree <= beat_data;
      end
    end

    always_ff @(posedge header_clk[c][2] or negedge rst_n) begin
      if (!rst_n) begin
        ots <= 32'd0;
      end else begin
        ots <= beat_data[63:32];
      end
    end

    assign op_register[c]     = op;
    assign job_id_register[c] = job_id;
    assign layer_register[c]  = layer;
    assign tree_register[c]   = tree;
    assign ots_register[c]    = ots;
  end

  assign context_op     = op_register;
  assign context_job_id = job_id_register;
  assign context_layer  = layer_register;
  assign context_tree   = tree_register;
  assign context_ots    = ots_register;

  // Digest beats start at index 7 or 11, both 3 modulo 4
  assign digest_valid   = beat_is_body & is_digest_beat(current_op, beat_index);
  assign digest_context = current_context;
  assign digest_index   = beat_index[1:0] + 2'd1;
  assign digest_data    = beat_data;

  // ----------------------------------------------------------------
  // Row assembly
  // ----------------------------------------------------------------

  // Three beats collect in the shift register and the fourth moves the
  // whole row into the pending register, which then has four beats of
  // time to win the store before the next row closes
  logic [191:0] assembly;
  logic [255:0] pending_row;
  logic         pending_full;
  logic         pending_bank;
  logic [7:0]   pending_address;
  logic         row_beat;
  logic         row_closes;

  assign row_beat   = beat_is_body & is_row_beat(current_op, beat_index);
  assign row_closes = row_beat & closes_row(current_op, beat_index);

  logic assembly_clk;
  logic pending_clk;

  hbs_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (row_beat),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  hbs_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (row_closes),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge assembly_clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly <= '0;
    end else begin
      assembly <= {assembly[127:0], beat_data};
    end
  end

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_row     <= '0;
      pending_bank    <= 1'b0;
      pending_address <= 8'd0;
    end else begin
      pending_row     <= {assembly, beat_data};
      pending_bank    <= current_context;
      pending_address <= row_of(current_op, beat_index);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_full <= 1'b0;
    end else if (row_closes) begin
      pending_full <= 1'b1;
    end else if (write_grant) begin
      pending_full <= 1'b0;
    end
  end

  assign write_request = pending_full;
  assign write_bank    = pending_bank;
  assign write_row     = pending_address;
  assign write_data    = pending_row;

  // ----------------------------------------------------------------
  // Contexts
  // ----------------------------------------------------------------

  // Contexts are used in turn, so the busy ones always run from the
  // output pointer to the allocate pointer. A dropped descriptor is
  // always the newest, so the allocate pointer steps back onto it.
  logic [1:0] busy_next;
  logic       pointer_next;

  always_comb begin
    busy_next    = busy;
    pointer_next = allocate_pointer;
    if (first_beat) begin
      busy_next[allocate_pointer] = 1'b1;
      pointer_next                = ~allocate_pointer;
    end
    if (drop) begin
      busy_next[current_context] = 1'b0;
      pointer_next               = current_context;
    end
    if (context_free) begin
      busy_next[output_pointer] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_pointer <= 1'b0;
      output_pointer   <= 1'b0;
      current_context  <= 1'b0;
      busy             <= 2'b00;
      started          <= 2'b00;
      start_pending    <= 1'b0;
    end else begin
      busy             <= busy_next;
      allocate_pointer <= pointer_next;
      if (first_beat) begin
        current_context <= allocate_pointer;
      end
      if (complete) begin
        start_pending <= 1'b1;
      end else if (start_valid) begin
        start_pending <= 1'b0;
      end
      if (start_valid) begin
        started[current_context] <= 1'b1;
      end
      if (context_free) begin
        started[output_pointer] <= 1'b0;
        output_pointer          <= ~output_pointer;
      end
    end
  end

  // The last row of a descriptor must be in the store before its chains start
  assign start_valid     = start_pending & ~pending_full;
  assign start_context   = current_context;
  assign context_busy    = busy;
  assign context_started = started;
  assign older_context   = output_pointer;

  // ----------------------------------------------------------------
  // Ready
  // ----------------------------------------------------------------

  logic [1:0] busy_idle;
  logic       pointer_idle;
  logic       ready_continue;
  logic       ready_idle;
  logic       ready_next;

  // The job stream arrives late in the cycle, so both outcomes are
  // formed from registers and the transfer only picks one of them
  always_comb begin
    busy_idle    = busy;
    pointer_idle = allocate_pointer;
    if (drop) begin
      busy_idle[current_context] = 1'b0;
      pointer_idle               = current_context;
    end
    if (context_free) begin
      busy_idle[output_pointer] = 1'b0;
    end
  end

  assign ready_continue = ~(pending_full & closes_row(current_op, accept_index + 9'd1));

  always_comb begin
    if (in_descriptor) begin
      ready_idle = ~(pending_full & closes_row(current_op, accept_index));
    end else begin
      ready_idle = ~busy_idle[pointer_idle] & ~intake_hold;
    end
  end

  // Ready falls for one cycle after each job_last so that the parse
  // stage has settled the context before the next descriptor starts,
  // and before a closing row beat while the previous row still waits
  always_comb begin
    if (start_pending || complete) begin
      ready_next = 1'b0;
    end else if (accept) begin
      ready_next = ~job_last & ready_continue;
    end else begin
      ready_next = ready_idle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_ready <= 1'b0;
    end else begin
      job_ready <= ready_next;
    end
  end

  // ----------------------------------------------------------------
  // Events
  // ----------------------------------------------------------------

  // Taken from the beat register, one cycle after the first beat, to keep
  // the job_valid input off the stamp registers
  assign event_accepted   = beat_valid && beat_index == 9'd0;
  assign accepted_context = current_context;
  assign event_dropped    = drop;

endmodule
