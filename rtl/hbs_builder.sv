// ------------------------------------------------------------------
// hbs_builder.sv   job blocks and the two dispatch beat streams
// ------------------------------------------------------------------

module hbs_builder
  import hbs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Job start
  input  logic                       start_valid,
  input  logic                       start_stream,
  input  logic [1:0]                 start_cluster,
  input  job_tag_t                   start_tag,
  input  logic                       start_from_return,
  input  logic [1:0]                 start_return_index,
  input  logic [2:0]                 start_return_type,
  output logic [1:0]                 stream_free,
  output logic [1:0]                 bank_reserved,

  // Return register feed
  output logic [1:0]                 feed_index,
  input  logic [255:0]               feed_data,

  // Context store reads
  output logic [1:0]                 read_valid,
  output logic [1:0][7:0]            read_row,
  input  logic [1:0][255:0]          read_data,

  // Address template
  input  logic [1:0][31:0]           context_layer,
  input  logic [1:0][63:0]           context_tree,
  input  logic [1:0][31:0]           context_ots,

  // Cluster dispatch ports
  output logic [CLUSTERS-1:0]        disp_valid,
  output logic [CLUSTERS-1:0][15:0]  disp_tag,
  output logic [CLUSTERS-1:0][127:0] disp_data
);

  // A job started in cycle T reads its start state in T, its other rows
  // in T + 1, forms beat 0 in T + 2 and the block data in T + 3, and its
  // stream drives beats 0 to 5 in T + 3 to T + 8. One job starts per
  // cycle at most, so the read, state and data stages are shared by the
  // two streams.

  localparam logic [127:0] TO_BYTE_3_LOW = 128'h3;

  // ----------------------------------------------------------------
  // Recipe
  // ----------------------------------------------------------------

  logic       x_returned;
  logic       mask_returned;
  logic       state_returned;
  logic       state_initial;
  logic       state_stored;
  logic [7:0] state_row;
  logic       own_read;
  logic [7:0] own_row;
  logic       other_read;
  logic [7:0] other_row;
  logic       data_returned;
  logic       data_address;
  logic       seed_job;

  always_comb begin
    x_returned     = start_from_return
                     && (start_return_type == JOB_F2 || start_return_type == JOB_SECRET);
    mask_returned  = start_from_return && start_return_type == JOB_MASK;
    state_returned = start_from_return && start_return_type == JOB_F1;
    seed_job       = start_tag.job_type == JOB_SEED_PUB || start_tag.job_type == JOB_SEED_SK;
    state_initial  = start_tag.job_type == JOB_F1 || seed_job;
    state_stored   = ~state_initial & ~state_returned;
    data_returned  = start_from_return & ~state_returned;
    data_address   = start_tag.job_type == JOB_KEY || start_tag.job_type == JOB_MASK
                     || start_tag.job_type == JOB_SECRET;

    case (start_tag.job_type)
      JOB_F2: begin
        state_row = ROW_F_MIDSTATE + {1'b0, start_tag.chain};
      end
      JOB_SECRET: begin
        state_row = ROW_SK_MID;
      end
      default: begin
        state_row = ROW_PUB_MID;
      end
    endcase

    own_read   = 1'b0;
    own_row    = ROW_CHAIN_VALUE + {1'b0, start_tag.chain};
    other_read = start_tag.job_type == JOB_F2 && !mask_returned;
    other_row  = ROW_BITMASK + {1'b0, start_tag.chain};
    case (start_tag.job_type)
      JOB_F2: begin
        own_read = ~x_returned;
      end
      JOB_F1: begin
        own_read = ~start_from_return;
        own_row  = ROW_F_MIDSTATE + {1'b0, start_tag.chain};
      end
      JOB_SEED_PUB: begin
        own_read = 1'b1;
        own_row  = ROW_PUB_SEED;
      end
      JOB_SEED_SK: begin
        own_read = 1'b1;
        own_row  = ROW_SK_SEED;
      end
      default: begin
      end
    endcase
  end

  // ----------------------------------------------------------------
  // Shared stages
  // ----------------------------------------------------------------

  // Read stage, T + 1
  logic [1:0]       late_read;
  logic [1:0][7:0]  late_row;

  // State stage, T + 2
  logic             state_valid;
  logic             state_stream;
  logic [1:0]       state_bank;
  logic             state_from_iv;
  logic             state_from_return;
  logic             state_data_returned;
  logic [1:0]       state_return_index;
  logic [1:0]       state_late_bank;
  logic             state_data_address;
  job_tag_t         state_tag;

  // Pipeline to the state stage
  logic             read_stage_valid;
  logic             read_stage_stream;
  logic [1:0]       read_stage_cluster;
  logic [1:0]       read_stage_bank;
  logic             read_stage_from_iv;
  logic             read_stage_from_return;
  logic             read_stage_data_returned;
  logic [1:0]       read_stage_return_index;
  logic             read_stage_data_address;
  job_tag_t         read_stage_tag;

  // Data stage, T + 3
  logic             data_valid;
  logic             data_stream;
  logic             data_keep;
  logic [1:0]       data_bank;
  logic             data_from_address;
  /* verilator lint_off UNUSEDSIGNAL */
  job_tag_t         data_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_read                <= '0;
      late_row                 <= '0;
      read_stage_valid         <= 1'b0;
      read_stage_stream        <= 1'b0;
      read_stage_cluster       <= '0;
      read_stage_bank          <= '0;
      read_stage_from_iv       <= 1'b0;
      read_stage_from_return   <= 1'b0;
      read_stage_data_returned <= 1'b0;
      read_stage_return_index  <= '0;
      read_stage_data_address  <= 1'b0;
      read_stage_tag           <= '0;
      state_valid              <= 1'b0;
      state_stream             <= 1'b0;
      state_bank               <= '0;
      state_from_iv            <= 1'b0;
      state_from_return        <= 1'b0;
      state_data_returned      <= 1'b0;
      state_return_index       <= '0;
      state_late_bank          <= '0;
      state_data_address       <= 1'b0;
      state_tag                <= '0;
      data_valid               <= 1'b0;
      data_stream              <= 1'b0;
      data_keep                <= 1'b0;
      data_bank                <= '0;
      data_from_address        <= 1'b0;
      data_tag                 <= '0;
    end else begin
      late_read[start_tag.context_id]  <= start_valid & own_read;
      late_read[~start_tag.context_id] <= start_valid & other_read;
      late_row[start_tag.context_id]   <= own_row;
      late_row[~start_tag.context_id]  <= other_row;

      read_stage_valid                        <= start_valid;
      read_stage_stream                       <= start_stream;
      read_stage_cluster                      <= start_cluster;
      read_stage_bank[start_tag.context_id]   <= state_stored;
      read_stage_bank[~start_tag.context_id]  <= 1'b0;
      read_stage_from_iv                      <= state_initial;
      read_stage_from_return                  <= state_returned;
      read_stage_data_returned                <= data_returned;
      read_stage_return_index                 <= start_return_index;
      read_stage_data_address                 <= data_address;
      read_stage_tag                          <= start_tag;

      state_valid         <= read_stage_valid;
      state_stream        <= read_stage_stream;
      state_bank          <= read_stage_bank;
      state_from_iv       <= read_stage_from_iv;
      state_from_return   <= read_stage_from_return;
      state_data_returned <= read_stage_data_returned;
      state_return_index  <= read_stage_return_index;
      state_late_bank     <= late_read;
      state_data_address  <= read_stage_data_address;
      state_tag           <= read_stage_tag;

      data_valid        <= state_valid;
      data_stream       <= state_stream;
      data_keep         <= state_data_returned;
      data_bank         <= state_late_bank;
      data_from_address <= state_data_address;
      data_tag          <= state_tag;
    end
  end

  // Store reads, first-cycle state rows and second-cycle operand rows
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_valid[b] = late_read[b];
      read_row[b]   = late_row[b];
      if (start_valid && state_stored && start_tag.context_id == 1'(b)) begin
        read_valid[b] = 1'b1;
        read_row[b]   = state_row;
      end
    end
  end

  assign bank_reserved = late_read;
  assign feed_index    = state_return_index;

  // Start state
  logic [255:0] start_state;

  always_comb begin
    start_state = '0;
    if (state_from_iv) begin
      start_state = SHA256_IV;
    end
    if (state_from_return) begin
      start_state = start_state | feed_data;
    end
    for (int b = 0; b < 2; b++) begin
      if (state_bank[b]) begin
        start_state = start_state | read_data[b];
      end
    end
  end

  // Address of the PRF message
  logic [255:0] address;
  logic [31:0]  key_and_mask;

  assign key_and_mask = {31'd0, data_tag.job_type == JOB_MASK};
  assign address      = {context_layer[data_tag.context_id],
                         context_tree[data_tag.context_id],
                         32'd0,
                         context_ots[data_tag.context_id],
                         25'd0, data_tag.chain,
                         28'd0, data_tag.hash_address,
                         key_and_mask};

  // ----------------------------------------------------------------
  // Streams
  // ----------------------------------------------------------------

  logic [1:0][2:0]   age;
  logic [1:0][127:0] state_low;
  logic [1:0][255:0] block_data;
  logic [255:0]      composed;

  always_comb begin
    composed = '0;
    if (data_keep) begin
      composed = block_data[data_stream];
    end
    for (int b = 0; b < 2; b++) begin
      if (data_bank[b]) begin
        composed = composed ^ read_data[b];
      end
    end
    if (data_from_address) begin
      composed = address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= {3'd6, 3'd6};
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (start_valid && start_stream == 1'(s)) begin
          age[s] <= 3'd1;
        end else if (age[s] != 3'd6) begin
          age[s] <= age[s] + 3'd1;
        end
      end
    end
  end

  // State and block registers of each stream, clocked only when written
  logic [1:0] state_low_clk;
  logic [1:0] block_clk;
  logic [1:0] state_write;
  logic [1:0] block_write;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    assign state_write[s] = state_valid && state_stream == 1'(s);
    assign block_write[s] = (state_write[s] && state_data_returned)
                            || (data_valid && data_stream == 1'(s));

    hbs_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_write[s]),
      .test_enable (scan_en),
      .gated_clk   (state_low_clk[s])
    );

    hbs_clock_gate u_block_gate (
      .clk         (clk),
      .enable      (block_write[s]),
      .test_enable (scan_en),
      .gated_clk   (block_clk[s])
    );

    logic [127:0] low_half;
    logic [255:0] block;

    always_ff @(posedge state_low_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        low_half <= '0;
      end else begin
        low_half <= start_state[127:0];
      end
    end

    // The data stage and the state stage never write one stream together
    always_ff @(posedge block_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        block <= '0;
      end else if (data_valid && data_stream == 1'(s)) begin
        block <= composed;
      end else begin
        block <= feed_data;
      end
    end

    assign state_low[s]  = low_half;
    assign block_data[s] = block;
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      stream_free[s] = age[s] == 3'd6;
    end
  end

  // Beat sequence of each stream, loaded one cycle before beat 0
  logic [1:0]        beat_active;
  logic [1:0][2:0]   beat_index;
  logic [1:0][1:0]   beat_cluster;
  logic [1:0][15:0]  beat_tag;
  logic [1:0]        beat_second_half;
  logic [1:0]        beat_seed;
  logic [1:0][127:0] beat_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_active      <= '0;
      beat_index       <= '0;
      beat_cluster     <= '0;
      beat_tag         <= '0;
      beat_second_half <= '0;
      beat_seed        <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (read_stage_valid && read_stage_stream == 1'(s)) begin
          beat_active[s]      <= 1'b1;
          beat_index[s]       <= 3'd0;
          beat_cluster[s]     <= read_stage_cluster;
          beat_tag[s]         <= read_stage_tag;
          beat_second_half[s] <= read_stage_from_iv;
          beat_seed[s]        <= read_stage_tag.job_type == JOB_SEED_PUB
                                 || read_stage_tag.job_type == JOB_SEED_SK;
        end else if (beat_active[s]) begin
          beat_index[s] <= beat_index[s] + 3'd1;
          if (beat_index[s] == 3'd5) begin
            beat_active[s] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      case (beat_index[s])
        3'd0: begin
          beat_value[s] = start_state[255:128];
        end
        3'd1: begin
          beat_value[s] = state_low[s];
        end
        3'd2: begin
          beat_value[s] = beat_second_half[s] ? 128'd0 : block_data[s][255:128];
        end
        3'd3: begin
          if (beat_second_half[s]) begin
            beat_value[s] = beat_seed[s] ? TO_BYTE_3_LOW : 128'd0;
          end else begin
            beat_value[s] = block_data[s][127:0];
          end
        end
        3'd4: begin
          beat_value[s] = beat_second_half[s] ? block_data[s][255:128] : PAD_768[255:128];
        end
        default: begin
          beat_value[s] = beat_second_half[s] ? block_data[s][127:0] : PAD_768[127:0];
        end
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Beat registers and cluster ports
  // ----------------------------------------------------------------

  logic [1:0]        out_valid;
  logic [1:0][1:0]   out_cluster;
  logic [1:0][15:0]  out_tag;
  logic [1:0][127:0] out_data;

  logic [1:0] out_clk;

  for (genvar s = 0; s < 2; s++) begin : g_out
    hbs_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_active[s]),
      .test_enable (scan_en),
      .gated_clk   (out_clk[s])
    );

    logic [1:0]   cluster;
    logic [15:0]  tag;
    logic [127:0] value;

    always_ff @(posedge out_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        cluster <= '0;
        tag     <= '0;
        value   <= '0;
      end else begin
        cluster <= beat_cluster[s];
        tag     <= beat_tag[s];
        value   <= beat_value[s];
      end
    end

    assign out_cluster[s] = cluster;
    assign out_tag[s]     = tag;
    assign out_data[s]    = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= beat_active;
    end
  end

  // The buffer credit keeps a second stream off a cluster until the
  // first one's job is in its queue, so at most one stream drives a port
  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      disp_valid[k] = 1'b0;
      disp_tag[k]   = out_tag[0];
      disp_data[k]  = out_data[0];
      for (int s = 0; s < 2; s++) begin
        if (out_valid[s] && out_cluster[s] == 2'(k)) begin
          disp_valid[k] = 1'b1;
          disp_tag[k]   = out_tag[s];
          disp_data[k]  = out_data[s];
        end
      end
    end
  end

endmodule
