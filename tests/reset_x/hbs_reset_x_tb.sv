// ------------------------------------------------------------------
// hbs_reset_x_tb.sv   control outputs known after each reset
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module hbs_reset_x_tb;

  import hbs_pkg::*;

  localparam real CLK_PERIOD  = 7.35;
  localparam real HOST_PERIOD = 20.0;

  // ----------------------------------------------------------------
  // Clocks, resets and ports
  // ----------------------------------------------------------------

  logic                       clk        = 1'b0;
  logic                       host_clk   = 1'b0;
  logic                       rst_n      = 1'b1;
  logic                       host_rst_n = 1'b1;
  logic                       job_ready;
  logic                       end_valid;
  logic                       end_last;
  logic [63:0]                end_data;
  logic                       reg_ack;
  logic [31:0]                reg_rdata;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  end

  hbs_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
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
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  int  errors     = 0;
  bit  core_known = 1'b0;
  bit  host_known = 1'b0;
  bit  reg_known  = 1'b0;

  // Core outputs are judged from the release of the core reset on
  always @(negedge clk) begin
    if (core_known && (^{job_ready, end_valid, end_last} === 1'bx)) begin
      errors++;
      $display("RESET_X ERROR %0.1f ns: job_ready %b end_valid %b end_last %b",
               $realtime, job_ready, end_valid, end_last);
    end
  end

  always @(negedge host_clk) begin
    if (reg_known && (reg_ack === 1'bx || reg_ack === 1'bz)) begin
      errors++;
      $display("RESET_X ERROR %0.1f ns: reg_ack %b", $realtime, reg_ack);
    end
  end

  // The design's assertions sample unknown state until the core reset has
  // acted, so they are switched on only then
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #1.0;
    $asserton;
    repeat (4) @(posedge host_clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    core_known = 1'b1;
    $display("RESET_X core reset released at %0.1f ns", $realtime);
  endtask

  task automatic host_reset();
    @(negedge host_clk);
    host_rst_n = 1'b0;
    repeat (4) @(posedge host_clk);
    host_rst_n = 1'b1;
    repeat (3) @(posedge host_clk);
    host_known = 1'b1;
    $display("RESET_X host reset released at %0.1f ns", $realtime);
  endtask

  // ----------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------

  // Each run starts from unknown registers. end_ready stays low, so an
  // output register that lacks a reset is never loaded and stays unknown.
  // reg_ack is judged only once
  // both domains have been reset, because the host side samples the core's
  // acknowledge, which is unknown until the core is reset.
  string test_name = "core_first";

  initial begin
    $assertoff;
    if ($value$plusargs("test=%s", test_name)) begin
    end

    // A start from known registers would make the run prove nothing
    #20.0;
    if (job_ready !== 1'bx) begin
      errors++;
      $display("RESET_X ERROR run did not start from unknown registers: job_ready %b", job_ready);
    end

    case (test_name)
      "core_first": begin
        core_reset();
        repeat (20) @(posedge clk);
        host_reset();
      end
      "host_first": begin
        host_reset();
        repeat (20) @(posedge clk);
        core_reset();
      end
      "together": begin
        fork
          core_reset();
          host_reset();
        join
      end
      default: begin
        errors++;
        $display("RESET_X ERROR unknown test %s", test_name);
      end
    endcase
    reg_known = 1'b1;

    repeat (100) @(posedge clk);
    $display("RESET_X %s: job_ready %b end_valid %b end_last %b reg_ack %b", test_name,
             job_ready, end_valid, end_last, reg_ack);
    if (errors == 0 && core_known && host_known)
      $display("RESET_X PASS %s", test_name);
    else
      $display("RESET_X FAIL %s with %0d errors", test_name, errors);
    $finish;
  end

endmodule
