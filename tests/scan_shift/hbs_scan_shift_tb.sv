// ------------------------------------------------------------------
// hbs_scan_shift_tb.sv   scan shift through every stitched chain
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module hbs_scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  WINDOW       = 64;

`ifdef SCAN_TOP
  localparam int  CHAINS = 88;
`else
  localparam int  CHAINS = 20;
`endif

  // ----------------------------------------------------------------
  // Clocks and ports
  // ----------------------------------------------------------------

  logic              clk     = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

`ifdef SCAN_TOP
  logic        job_ready;
  logic        end_valid;
  logic        end_last;
  logic [63:0] end_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Both clocks shift at 40 ns, in phase
  hbs_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .host_clk   (clk),
    .host_rst_n (1'b1),
    .job_valid  (1'b0),
    .job_last   (1'b0),
    .job_data   (64'd0),
    .job_ready  (job_ready),
    .end_valid  (end_valid),
    .end_last   (end_last),
    .end_data   (end_data),
    .end_ready  (1'b0),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  logic         disp_credit;
  logic         disp_buffer_credit;
  logic         ret_valid;
  logic [15:0]  ret_tag;
  logic [255:0] ret_data;

  hbs_cluster dut (
    .clk                (clk),
    .rst_n              (1'b1),
    .disp_valid         (1'b0),
    .disp_tag           (16'd0),
    .disp_data          (128'd0),
    .disp_credit        (disp_credit),
    .disp_buffer_credit (disp_buffer_credit),
    .ret_valid          (ret_valid),
    .ret_tag            (ret_tag),
    .ret_data           (ret_data),
    .ret_credit         (1'b0),
    .test_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );
`endif

  // ----------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------

  // A bit driven on scan_in before rising edge t reaches scan_out after
  // rising edge t + L - 1 of a chain of L flip-flops, so it is read on the
  // falling edge L cycles after it was driven
  int   lengths [CHAINS];
  int   longest = 0;
  int   errors [CHAINS];
  int   compared [CHAINS];
  logic pattern [CHAINS][$];

  initial begin
    string lengths_file;
    int    cycle;
    int    failing;

    if (!$value$plusargs("lengths=%s", lengths_file))
      $fatal(1, "no +lengths file");
    for (int chain = 0; chain < CHAINS; chain++)
      lengths[chain] = 0;
    $readmemh(lengths_file, lengths);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] <= 0)
        $fatal(1, "no length for chain %0d", chain);
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end

    for (cycle = 0; cycle < longest + WINDOW; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain] && cycle < lengths[chain] + WINDOW) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][cycle - lengths[chain]])
            errors[chain]++;
        end
        pattern[chain].push_back(1'($urandom_range(0, 1)));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || compared[chain] != WINDOW) begin
        failing++;
        $display("SCAN chain %0d of %0d flip-flops: %0d of %0d bits wrong", chain, lengths[chain],
                 errors[chain], compared[chain]);
      end
    end
    $display("SCAN chains %0d failing %0d longest %0d", CHAINS, failing, longest);
    if (failing == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
