// ------------------------------------------------------------------
// hbs_regport.sv   host register port and crossing into clk
// ------------------------------------------------------------------

module hbs_regport (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        core_access,
  output logic        core_write,
  output logic [7:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic [31:0] core_rdata
);

  // Revision 3 is the first layout with LAST_JOB in its RTL
  localparam logic [23:0] ID_DESIGN   = 24'h48_4253;
  localparam logic [7:0]  ID_REVISION = 8'h03;

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_ANSWER,
    HOST_WAIT_FREE,
    HOST_WAIT_ACK
  } host_state_t;

  logic        host_rst_sync_n;
  host_state_t host_state;
  logic        request;
  logic        acknowledge_sync;
  logic        core_running_sync;
  logic        start;
  logic        host_register;
  logic        load_command;
  logic        complete;
  logic [31:0] host_read_data;
  logic [7:0]  revision;

  logic        command_write;
  logic [5:0]  command_word;
  logic [31:0] command_wdata;

  logic        request_sync;
  logic        acknowledge;
  logic [31:0] read_data;

  // ----------------------------------------------------------------
  // Host clock domain
  // ----------------------------------------------------------------

  // Reset and synchronizers
  hbs_reset_sync u_host_reset_sync (
    .clk        (host_clk),
    .rst_n      (host_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (host_rst_sync_n)
  );

  // Resets to 1 so that after a host reset no command is loaded until the
  // core has dropped its acknowledge of an access that was still in flight.
  hbs_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (host_clk),
    .rst_n (host_rst_sync_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Samples the synchronized core reset as data for HSTATUS. Left without
  // reset so that HSTATUS stays valid through a host reset, and the core
  // reset's own minimum length fills it after power-up.
  hbs_sync u_core_running_sync (
    .clk   (host_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running_sync)
  );

  // ID revision
  hbs_revision #(
    .REVISION (ID_REVISION)
  ) u_revision (
    .revision (revision)
  );

  // Address decode
  assign host_register  = (reg_addr[7:3] == 5'd0);
  assign host_read_data = reg_addr[2] ? {31'd0, ~core_running_sync} : {ID_DESIGN, revision};

  // The finished request is still held in the reg_ack cycle and starts nothing
  assign start        = reg_req && !reg_ack && (host_state == HOST_IDLE);
  assign load_command = !acknowledge_sync && ((start && !host_register) || (host_state == HOST_WAIT_FREE));

  assign complete = (host_state == HOST_WAIT_ACK) && acknowledge_sync;

  // Access sequence
  always_ff @(posedge host_clk or negedge host_rst_sync_n) begin
    if (!host_rst_sync_n) begin
      host_state <= HOST_IDLE;
      request    <= 1'b0;
      reg_ack    <= 1'b0;
      reg_rdata  <= '0;
    end else begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      case (host_state)
        HOST_IDLE: begin
          if (start && host_register) begin
            host_state <= HOST_ANSWER;
          end else if (load_command) begin
            host_state <= HOST_WAIT_ACK;
            request    <= 1'b1;
          end else if (start) begin
            host_state <= HOST_WAIT_FREE;
          end
        end
        HOST_ANSWER: begin
          host_state <= HOST_IDLE;
          reg_ack    <= 1'b1;
          reg_rdata  <= reg_write ? '0 : host_read_data;
        end
        HOST_WAIT_FREE: begin
          if (load_command) begin
            host_state <= HOST_WAIT_ACK;
            request    <= 1'b1;
          end
        end
        HOST_WAIT_ACK: begin
          if (complete) begin
            host_state <= HOST_IDLE;
            request    <= 1'b0;
            reg_ack    <= 1'b1;
            reg_rdata  <= command_write ? '0 : read_data;
          end
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  // Command held for the core
  always_ff @(posedge host_clk) begin
    if (load_command) begin
      command_write <= reg_write;
      command_word  <= reg_addr[7:2];
      command_wdata <= reg_wdata;
    end
  end

  assign core_write = command_write;
  assign core_addr  = {command_word, 2'b00};
  assign core_wdata = command_wdata;

  // ----------------------------------------------------------------
  // Core clock domain
  // ----------------------------------------------------------------

  hbs_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign core_access = request_sync && !acknowledge;

  // Read data held for the host
  always_ff @(posedge clk) begin
    if (core_access) begin
      read_data <= core_rdata;
    end
  end

endmodule
