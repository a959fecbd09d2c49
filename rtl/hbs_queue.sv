// ------------------------------------------------------------------
// hbs_queue.sv   cluster job queue, write buffer and tag store
// ------------------------------------------------------------------

module hbs_queue
  import hbs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Dispatch port
  input  logic                       disp_valid,
  input  job_tag_t                   disp_tag,
  input  logic [127:0]               disp_data,
  output logic                       disp_credit,
  output logic                       disp_buffer_credit,

  // Lanes
  input  logic [LANES-1:0]           fetch_ready,
  output logic [LANES-1:0]           claim,
  output logic [LANES-1:0]           row_valid,
  output logic [2:0]                 row_index,
  output logic [127:0]               row_data,
  output job_tag_t                   row_tag,
  output logic [5:0]                 jobs_waiting
);

  localparam int                   CLAIM_BITS = $clog2(LANES + 1);
  localparam int                   SLOT_BITS  = $clog2(QUEUE_SLOTS);
  localparam logic [7:0]           LAST_BASE  = 8'(6 * (QUEUE_SLOTS - 1));
  localparam logic [SLOT_BITS-1:0] LAST_SLOT  = SLOT_BITS'(QUEUE_SLOTS - 1);

  // ----------------------------------------------------------------
  // Dispatch input register
  // ----------------------------------------------------------------

  logic         beat_valid;
  job_tag_t     beat_tag;
  logic [127:0] beat_data;
  logic [2:0]   arrival_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid   <= 1'b0;
      arrival_beat <= 3'd0;
    end else begin
      beat_valid <= disp_valid;
      if (beat_valid) begin
        arrival_beat <= (arrival_beat == 3'd5) ? 3'd0 : arrival_beat + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_tag  <= disp_tag;
    beat_data <= disp_data;
  end

  // ----------------------------------------------------------------
  // Port arbitration
  // ----------------------------------------------------------------

  logic [CLAIM_BITS-1:0] claims_open;
  logic                  read_active;
  logic                  buffer_empty;
  logic                  write_direct;
  logic                  write_request;
  logic                  write_grant;
  logic [5:0]            row_full;
  logic [2:0]            write_beat;

  // A beat that finds the buffer empty is written from the input register,
  // so beat 0 reaches the memory in the cycle after it arrives
  assign read_active   = (claims_open != '0);
  assign buffer_empty  = (row_full == 6'd0);
  assign write_direct  = buffer_empty && beat_valid;
  assign write_request = beat_valid || !buffer_empty;
  assign write_grant   = write_request && !read_active;

  // ----------------------------------------------------------------
  // Write buffer
  // ----------------------------------------------------------------

  logic [127:0] buffer_row [6];
  logic [5:0]   buffer_clk;
  logic         buffer_load;
  logic [127:0] write_data;

  assign buffer_load = beat_valid && !(write_direct && write_grant);

  for (genvar row = 0; row < 6; row++) begin : g_buffer_row
    hbs_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_load && (arrival_beat == 3'(row))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[row])
    );

    logic [127:0] stored;

    always_ff @(posedge buffer_clk[row]) begin
      stored <= beat_data;
    end

    assign buffer_row[row] = stored;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_full[row] <= 1'b0;
      end else if (buffer_load && (arrival_beat == 3'(row))) begin
        row_full[row] <= 1'b1;
      end else if (write_grant && !write_direct && (write_beat == 3'(row))) begin
        row_full[row] <= 1'b0;
      end
    end
  end

  always_comb begin
    write_data = beat_data;
    if (!write_direct) begin
      write_data = '0;
      for (int row = 0; row < 6; row++) begin
        if (write_beat == 3'(row)) begin
          write_data = buffer_row[row];
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Write pointers
  // ----------------------------------------------------------------

  logic [7:0]           write_base;
  logic [SLOT_BITS-1:0] write_slot;
  logic                 job_written;

  assign job_written = write_grant && (write_beat == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_beat         <= 3'd0;
      write_base         <= 8'd0;
      write_slot         <= '0;
      disp_buffer_credit <= 1'b0;
    end else begin
      disp_buffer_credit <= job_written;
      if (write_grant) begin
        write_beat <= (write_beat == 3'd5) ? 3'd0 : write_beat + 3'd1;
      end
      if (job_written) begin
        write_base <= (write_base == LAST_BASE) ? 8'd0 : write_base + 8'd6;
        write_slot <= (write_slot == LAST_SLOT) ? '0 : write_slot + 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Tag store
  // ----------------------------------------------------------------

  job_tag_t               tag_store [QUEUE_SLOTS];
  logic [QUEUE_SLOTS-1:0] tag_clk;
  logic                   tag_write;

  assign tag_write = beat_valid && (arrival_beat == 3'd0);

  for (genvar slot = 0; slot < QUEUE_SLOTS; slot++) begin : g_tag
    hbs_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_write && (write_slot == SLOT_BITS'(slot))),
      .test_enable (scan_en),
      .gated_clk   (tag_clk[slot])
    );

    job_tag_t stored;

    always_ff @(posedge tag_clk[slot]) begin
      stored <= beat_tag;
    end

    assign tag_store[slot] = stored;
  end

  // ----------------------------------------------------------------
  // Job claims
  // ----------------------------------------------------------------

  // Lanes claim in a fixed rotation, so jobs start and results leave in
  // dispatch order. A lane that is not ready holds up the lanes behind it.
  logic [LANES-1:0] claim_turn;
  logic             claim_valid;
  logic             read_done;

  assign claim_valid = (jobs_waiting != 6'd0) && ((fetch_ready & claim_turn) != '0);
  assign claim       = claim_valid ? claim_turn : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_turn   <= LANES'(1);
      jobs_waiting <= 6'd0;
      claims_open  <= '0;
    end else begin
      if (claim_valid) begin
        claim_turn <= {claim_turn[LANES-2:0], claim_turn[LANES-1]};
      end
      if (job_written && !claim_valid) begin
        jobs_waiting <= jobs_waiting + 6'd1;
      end else if (claim_valid && !job_written) begin
        jobs_waiting <= jobs_waiting - 6'd1;
      end
      if (claim_valid && !read_done) begin
        claims_open <= claims_open + 1'b1;
      end else if (read_done && !claim_valid) begin
        claims_open <= claims_open - 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Read pointers
  // ----------------------------------------------------------------

  logic [2:0]           read_row;
  logic [7:0]           read_base;
  logic [SLOT_BITS-1:0] read_slot;
  logic [LANES-1:0]     read_turn;

  assign read_done = read_active && (read_row == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_row    <= 3'd0;
      read_base   <= 8'd0;
      read_slot   <= '0;
      read_turn   <= LANES'(1);
      disp_credit <= 1'b0;
    end else begin
      disp_credit <= read_done;
      if (read_active) begin
        read_row <= (read_row == 3'd5) ? 3'd0 : read_row + 3'd1;
      end
      if (read_done) begin
        read_base <= (read_base == LAST_BASE) ? 8'd0 : read_base + 8'd6;
        read_slot <= (read_slot == LAST_SLOT) ? '0 : read_slot + 1'b1;
        read_turn <= {read_turn[LANES-2:0], read_turn[LANES-1]};
      end
    end
  end

  // ----------------------------------------------------------------
  // Memory port registers
  // ----------------------------------------------------------------

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_write_data;
  logic         write_data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable  <= 1'b0;
      sram_write   <= 1'b0;
      sram_address <= 8'd0;
    end else begin
      sram_enable  <= read_active || write_grant;
      sram_write   <= write_grant;
      sram_address <= read_active ? read_base + 8'(read_row) : write_base + 8'(write_beat);
    end
  end

  hbs_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_grant),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    sram_write_data <= write_data;
  end

  // ----------------------------------------------------------------
  // Queue memory
  // ----------------------------------------------------------------

  logic [127:0] sram_read_data;

  hbs_sram_256x64 u_sram0 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[127:64]),
    .read_data  (sram_read_data[127:64])
  );

  hbs_sram_256x64 u_sram1 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[63:0]),
    .read_data  (sram_read_data[63:0])
  );

  // ----------------------------------------------------------------
  // Read data register and row delivery
  // ----------------------------------------------------------------

  // The read register loads every cycle straight from the macro outputs,
  // which hold their data until the next read. The row delivered to a
  // lane is marked three cycles after the arbiter chose the read.
  logic             issue_valid [3];
  logic [LANES-1:0] issue_lane [3];
  logic [2:0]       issue_row [3];
  job_tag_t         read_slot_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        issue_valid[stage] <= 1'b0;
        issue_lane[stage]  <= '0;
        issue_row[stage]   <= 3'd0;
      end
    end else begin
      issue_valid[0] <= read_active;
      issue_lane[0]  <= read_turn;
      issue_row[0]   <= read_row;
      for (int stage = 1; stage < 3; stage++) begin
        issue_valid[stage] <= issue_valid[stage - 1];
        issue_lane[stage]  <= issue_lane[stage - 1];
        issue_row[stage]   <= issue_row[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    row_data <= sram_read_data;
  end

  always_comb begin
    read_slot_tag = '0;
    for (int slot = 0; slot < QUEUE_SLOTS; slot++) begin
      if (read_slot == SLOT_BITS'(slot)) begin
        read_slot_tag = tag_store[slot];
      end
    end
  end

  // The slot pointer moves only after the sixth read, so it still names
  // this job when row 0 is captured
  always_ff @(posedge clk) begin
    if (issue_valid[1] && (issue_row[1] == 3'd0)) begin
      row_tag <= read_slot_tag;
    end
  end

  assign row_valid = issue_valid[2] ? issue_lane[2] : '0;

  assign row_index = issue_row[2];

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  logic [6:0] slots_taken;

  assign slots_taken = 7'(jobs_waiting) + 7'(claims_open) + 7'(write_beat != 3'd0);

  write_buffer_overflow : assert property (
    @(posedge clk) disable iff (!rst_n)
    beat_valid |-> !row_full[arrival_beat]
  );

  queue_overflow : assert property (
    @(posedge clk) disable iff (!rst_n)
    (beat_valid && (arrival_beat == 3'd0)) |-> (slots_taken < 7'(QUEUE_SLOTS))
  );

endmodule
