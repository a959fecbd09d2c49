// ------------------------------------------------------------------
// hbs_registers.sv   core register file and event counters
// ------------------------------------------------------------------

module hbs_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_access,
  input  logic        core_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  core_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] core_wdata,
  output logic [31:0] core_rdata,
  input  logic        event_job_accepted,
  input  logic        event_job_finished,
  input  logic        event_job_dropped,
  input  logic [2:0]  event_results,
  input  logic [31:0] job_cycles,
  input  logic [17:0] job_name,
  input  logic [1:0]  contexts_busy,
  input  logic        output_active,
  output logic        intake_hold
);

  localparam logic [5:0] WORD_CONTROL      = 6'h04;
  localparam logic [5:0] WORD_STATUS       = 6'h05;
  localparam logic [5:0] WORD_JOBS_IN      = 6'h06;
  localparam logic [5:0] WORD_JOBS_OUT     = 6'h07;
  localparam logic [5:0] WORD_JOBS_DROPPED = 6'h08;
  localparam logic [5:0] WORD_COMPRESSIONS = 6'h09;
  localparam logic [5:0] WORD_LAST_CYCLES  = 6'h0A;
  localparam logic [5:0] WORD_SCRATCH      = 6'h0B;
  localparam logic [5:0] WORD_LAST_JOB     = 6'h0C;

  logic [5:0]  word;
  logic        write_strobe;
  logic        write_control;
  logic        write_status;
  logic        write_scratch;
  logic        clear_counters;

  logic        dropped;
  logic [31:0] jobs_in;
  logic [31:0] jobs_out;
  logic [31:0] jobs_dropped;
  logic [31:0] compressions;
  logic [31:0] last_cycles;
  logic [31:0] scratch;
  logic [17:0] last_job;

  // ----------------------------------------------------------------
  // Write decode
  // ----------------------------------------------------------------

  assign word = core_addr[7:2];

  assign write_strobe   = core_access && core_write;
  assign write_control  = write_strobe && (word == WORD_CONTROL);
  assign write_status   = write_strobe && (word == WORD_STATUS);
  assign write_scratch  = write_strobe && (word == WORD_SCRATCH);
  assign clear_counters = write_control && core_wdata[1];

  // ----------------------------------------------------------------
  // Control, status and scratch
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_hold <= 1'b0;
      scratch     <= '0;
    end else begin
      if (write_control) begin
        intake_hold <= core_wdata[0];
      end
      if (write_scratch) begin
        scratch <= core_wdata;
      end
    end
  end

  // A drop in the cycle of the clearing write keeps the flag set, so that
  // no drop goes unseen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else if (event_job_dropped) begin
      dropped <= 1'b1;
    end else if (write_status && core_wdata[8]) begin
      dropped <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jobs_in      <= '0;
      jobs_out     <= '0;
      jobs_dropped <= '0;
      compressions <= '0;
      last_cycles  <= '0;
    end else if (clear_counters) begin
      jobs_in      <= '0;
      jobs_out     <= '0;
      jobs_dropped <= '0;
      compressions <= '0;
      last_cycles  <= '0;
    end else begin
      if (event_job_accepted) begin
        jobs_in <= jobs_in + 32'd1;
      end
      if (event_job_finished) begin
        jobs_out    <= jobs_out + 32'd1;
        last_cycles <= job_cycles;
      end
      if (event_job_dropped) begin
        jobs_dropped <= jobs_dropped + 32'd1;
      end
      compressions <= compressions + {29'd0, event_results};
    end
  end

  // The op and job_id of the job that JOBS_OUT counted last, taken in the
  // same cycle and cleared with the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_job <= '0;
    end else if (clear_counters) begin
      last_job <= '0;
    end else if (event_job_finished) begin
      last_job <= job_name;
    end
  end

  // ----------------------------------------------------------------
  // Read multiplexer
  // ----------------------------------------------------------------

  always_comb begin
    case (word)
      WORD_CONTROL:      core_rdata = {31'd0, intake_hold};
      WORD_STATUS:       core_rdata = {23'd0, dropped, 5'd0, output_active, contexts_busy};
      WORD_JOBS_IN:      core_rdata = jobs_in;
      WORD_JOBS_OUT:     core_rdata = jobs_out;
      WORD_JOBS_DROPPED: core_rdata = jobs_dropped;
      WORD_COMPRESSIONS: core_rdata = compressions;
      WORD_LAST_CYCLES:  core_rdata = last_cycles;
      WORD_SCRATCH:      core_rdata = scratch;
      WORD_LAST_JOB:     core_rdata = {14'd0, last_job};
      default:           core_rdata = '0;
    endcase
  end

endmodule
