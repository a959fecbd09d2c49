// ------------------------------------------------------------------
// hbs_digits.sv   base-16 digits, checksum and chain step ranges
// ------------------------------------------------------------------

module hbs_digits
  import hbs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Digest beats
  input  logic                        digest_valid,
  input  logic                        digest_context,
  input  logic [1:0]                  digest_index,
  input  logic [63:0]                 digest_data,

  input  logic [1:0][1:0]             context_op,

  // Step range of each chain, end_step is one past the last step
  output logic [1:0][CHAINS-1:0][3:0] first_step,
  output logic [1:0][CHAINS-1:0][3:0] end_step
);

  // ----------------------------------------------------------------
  // Digest and checksum
  // ----------------------------------------------------------------

  logic [1:0][255:0] digest;
  logic [1:0][11:0]  checksum;
  logic [7:0]        beat_checksum;

  // Each digit b adds 15 - b, which is b inverted
  always_comb begin
    beat_checksum = 8'd0;
    for (int i = 0; i < 16; i++) begin
      beat_checksum = beat_checksum + {4'd0, ~digest_data[4*i +: 4]};
    end
  end

  // Each 64-bit quarter of a digest has its own clock gate
  logic [1:0][3:0] quarter_clk;

  for (genvar c = 0; c < 2; c++) begin : g_context
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      hbs_clock_gate u_gate (
        .clk         (clk),
        .enable      (digest_valid && digest_context == 1'(c) && digest_index == 2'(q)),
        .test_enable (scan_en),
        .gated_clk   (quarter_clk[c][q])
      );

      logic [63:0] quarter;

      always_ff @(posedge quarter_clk[c][q] or negedge rst_n) begin
        if (!rst_n) begin
          quarter <= '0;
        end else begin
          quarter <= digest_data;
        end
      end

      assign digest[c][255 - 64 * q -: 64] = quarter;
    end
  end

  // The sum of a beat is registered before it is added, so the checksum
  // settles one cycle after the last digest beat. For a signing that is
  // the edge that starts its chains, which is early enough because their
  // first steps are 0 and their step ends are read from the next cycle.
  logic       part_valid;
  logic       part_context;
  logic       part_first;
  logic [7:0] part_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid   <= 1'b0;
      part_context <= 1'b0;
      part_first   <= 1'b0;
      part_sum     <= 8'd0;
      checksum     <= '0;
    end else begin
      part_valid <= digest_valid;
      if (digest_valid) begin
        part_context <= digest_context;
        part_first   <= digest_index == 2'd0;
        part_sum     <= beat_checksum;
      end
      if (part_valid) begin
        if (part_first) begin
          checksum[part_context] <= {4'd0, part_sum};
        end else begin
          checksum[part_context] <= checksum[part_context] + {4'd0, part_sum};
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Step ranges
  // ----------------------------------------------------------------

  // The checksum is shifted left by 4 into two bytes, so its three
  // digits are bits 11:8, 7:4 and 3:0 of the sum itself
  logic [1:0][CHAINS-1:0][3:0] digit;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 64; i++) begin
        digit[c][i] = digest[c][255 - 4 * i -: 4];
      end
      digit[c][64] = checksum[c][11:8];
      digit[c][65] = checksum[c][7:4];
      digit[c][66] = checksum[c][3:0];
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < CHAINS; i++) begin
        case (context_op[c])
          OP_SIGN: begin
            first_step[c][i] = 4'd0;
            end_step[c][i]   = digit[c][i];
          end
          OP_VERIFY: begin
            first_step[c][i] = digit[c][i];
            end_step[c][i]   = 4'd15;
          end
          default: begin
            first_step[c][i] = 4'd0;
            end_step[c][i]   = 4'd15;
          end
        endcase
      end
    end
  end

endmodule
