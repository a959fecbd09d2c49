// ------------------------------------------------------------------
// hbs_store.sv   context store, two banks of four SRAMs
// ------------------------------------------------------------------

module hbs_store (
  input  logic              clk,
  input  logic              rst_n,

  // Builder reads, never refused
  input  logic [1:0]        build_read,
  input  logic [1:0][7:0]   build_row,

  // Result write
  input  logic              return_write,
  input  logic              return_bank,
  input  logic [7:0]        return_row,
  input  logic [255:0]      return_data,
  output logic              return_grant,

  // Intake write
  input  logic              intake_write,
  input  logic              intake_bank,
  input  logic [7:0]        intake_row,
  input  logic [255:0]      intake_data,
  output logic              intake_grant,

  // Chain-end read
  input  logic              output_read,
  input  logic              output_bank,
  input  logic [7:0]        output_row,
  output logic              output_grant,

  // Read data, two cycles after the read
  output logic [1:0][255:0] read_data
);

  // ----------------------------------------------------------------
  // Bank arbitration
  // ----------------------------------------------------------------

  // Builder reads first, then results, the intake and the chain-end
  // output. Write data is steered by the request alone so that the
  // builder's decision only reaches the enables and the address.
  logic [1:0]        return_hit;
  logic [1:0]        intake_hit;
  logic [1:0]        output_hit;
  logic [1:0]        bank_enable;
  logic [1:0]        bank_write;
  logic [1:0][7:0]   bank_address;
  logic [1:0][255:0] bank_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      return_hit[b] = return_write && return_bank == 1'(b) && !build_read[b];
      intake_hit[b] = intake_write && intake_bank == 1'(b) && !build_read[b] && !return_hit[b];
      output_hit[b] = output_read && output_bank == 1'(b) && !build_read[b] && !return_hit[b]
                      && !intake_hit[b];

      bank_enable[b] = build_read[b] | return_hit[b] | intake_hit[b] | output_hit[b];
      bank_write[b]  = return_hit[b] | intake_hit[b];

      if (build_read[b]) begin
        bank_address[b] = build_row[b];
      end else if (return_hit[b]) begin
        bank_address[b] = return_row;
      end else if (intake_hit[b]) begin
        bank_address[b] = intake_row;
      end else begin
        bank_address[b] = output_row;
      end

      if (return_write && return_bank == 1'(b)) begin
        bank_data[b] = return_data;
      end else begin
        bank_data[b] = intake_data;
      end
    end
  end

  assign return_grant = |return_hit;
  assign intake_grant = |intake_hit;
  assign output_grant = |output_hit;

  // ----------------------------------------------------------------
  // Memories
  // ----------------------------------------------------------------

  // SRAM 0 of a bank holds bits 255:192 of its rows
  logic [1:0][255:0] sram_out;

  hbs_sram_256x64 u_bank0_sram0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_data[0][255:192]),
    .read_data  (sram_out[0][255:192])
  );

  hbs_sram_256x64 u_bank0_sram1 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_data[0][191:128]),
    .read_data  (sram_out[0][191:128])
  );

  hbs_sram_256x64 u_bank0_sram2 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_data[0][127:64]),
    .read_data  (sram_out[0][127:64])
  );

  hbs_sram_256x64 u_bank0_sram3 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_data[0][63:0]),
    .read_data  (sram_out[0][63:0])
  );

  hbs_sram_256x64 u_bank1_sram0 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_data[1][255:192]),
    .read_data  (sram_out[1][255:192])
  );

  hbs_sram_256x64 u_bank1_sram1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_data[1][191:128]),
    .read_data  (sram_out[1][191:128])
  );

  hbs_sram_256x64 u_bank1_sram2 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_data[1][127:64]),
    .read_data  (sram_out[1][127:64])
  );

  hbs_sram_256x64 u_bank1_sram3 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_data[1][63:0]),
    .read_data  (sram_out[1][63:0])
  );

  // ----------------------------------------------------------------
  // Read capture
  // ----------------------------------------------------------------

  // The SRAM output arrives 5.22 ns after the clock at the slow corner,
  // so it goes straight into this register and every user takes it here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_out;
    end
  end

endmodule
