// ------------------------------------------------------------------
// hbs_tb_pkg.sv   testbench jobs, register map and expected counts
// ------------------------------------------------------------------

`timescale 1ns / 1ps

package hbs_tb_pkg;

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_HSTATUS      = 8'h04;
  localparam logic [7:0] ADDR_CONTROL      = 8'h10;
  localparam logic [7:0] ADDR_STATUS       = 8'h14;
  localparam logic [7:0] ADDR_JOBS_IN      = 8'h18;
  localparam logic [7:0] ADDR_JOBS_OUT     = 8'h1C;
  localparam logic [7:0] ADDR_JOBS_DROPPED = 8'h20;
  localparam logic [7:0] ADDR_COMPRESSIONS = 8'h24;
  localparam logic [7:0] ADDR_LAST_CYCLES  = 8'h28;
  localparam logic [7:0] ADDR_SCRATCH      = 8'h2C;
  localparam logic [7:0] ADDR_LAST_JOB     = 8'h30;

  // Revision 3 is release 2.0. Release 1.1 reads 0x48425302 with the
  // same register map, so only this value tells the two apart.
  localparam logic [31:0] ID_VALUE         = 32'h48425303;

  localparam int HOST_LATENCY              = 2;
  localparam int CORE_LATENCY_MAX          = 12;
  localparam int COUNT_DELAY               = 2;

  // ----------------------------------------------------------------
  // Streams
  // ----------------------------------------------------------------

  localparam int CHAINS                    = 67;
  localparam int OUTPUT_BEATS              = 1 + 4 * CHAINS;
  localparam int KEYGEN_CYCLES_MAX         = 25000;

  localparam logic [1:0] OP_KEYGEN         = 2'd0;
  localparam logic [1:0] OP_SIGN           = 2'd1;
  localparam logic [1:0] OP_VERIFY         = 2'd2;

  function automatic bit host_register(input logic [7:0] address);
    return address[7:2] == ADDR_ID[7:2] || address[7:2] == ADDR_HSTATUS[7:2];
  endfunction

  function automatic int descriptor_length(input logic [1:0] op);
    case (op)
      OP_KEYGEN: return 11;
      OP_SIGN:   return 15;
      OP_VERIFY: return 279;
      default:   return 0;
    endcase
  endfunction

  // Beats that close a 32-byte store row. Within a descriptor job_ready
  // may fall only while one of these is the next beat.
  function automatic bit closes_row(input logic [1:0] op, input int beat);
    case (op)
      OP_KEYGEN, OP_SIGN: return beat == 6 || beat == 10;
      OP_VERIFY:          return beat == 6 || (beat >= 14 && beat <= 278 && beat % 4 == 2);
      default:            return 1'b0;
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Job
  // ----------------------------------------------------------------

  // Beats are held as {last, data}.
  class hbs_job;
    string       name;
    logic [64:0] beats[$];
    logic [64:0] ends[$];
    bit          well_formed;
    int          compressions;

    bit          started;
    bit          accepted;
    bit          finished;
    bit          cancelled;
    longint      first_cycle;
    longint      first_end_cycle;
    longint      last_out_cycle;
    int          out_index;
    int          ready_waits;
    int          ready_low_cycles;

    function new(string name);
      this.name = name;
    endfunction

    function logic [1:0] op();
      return beats[0][63:62];
    endfunction

    function int job_id();
      return int'(beats[0][47:32]);
    endfunction

    function longint cycles();
      return last_out_cycle - first_cycle + 1;
    endfunction

    // op and job_id of the output header, as LAST_JOB holds them
    function logic [31:0] last_job();
      return {14'd0, ends[0][63:62], ends[0][47:32]};
    endfunction

    // Length, op and job_last position together decide the framing
    function void classify();
      int expected_length;
      expected_length = descriptor_length(op());
      well_formed = expected_length != 0 && beats.size() == expected_length;
      compressions = well_formed ? count_compressions() : 0;
    endfunction

    function int digit_sum();
      int first_digest_beat;
      int sum;
      int checksum;
      logic [63:0] beat;
      first_digest_beat = op() == OP_SIGN ? 11 : 7;
      sum = 0;
      for (int b = 0; b < 4; b++) begin
        beat = beats[first_digest_beat + b][63:0];
        for (int nibble = 15; nibble >= 0; nibble--)
          sum += int'(beat[4 * nibble +: 4]);
      end
      checksum = 64 * 15 - sum;
      sum += (checksum >> 8) & 15;
      sum += (checksum >> 4) & 15;
      sum += checksum & 15;
      return sum;
    endfunction

    function int count_compressions();
      case (op())
        OP_KEYGEN: return 2 + CHAINS + CHAINS * 15 * 4;
        OP_SIGN:   return 2 + CHAINS + 4 * digit_sum();
        OP_VERIFY: return 1 + 4 * (CHAINS * 15 - digit_sum());
        default:   return 0;
      endcase
    endfunction

    // Fresh copy for one submission, optionally under a new job_id
    function hbs_job copy(string name, int new_id = -1);
      hbs_job job;
      job = new(name);
      job.beats = beats;
      job.ends = ends;
      if (new_id >= 0) begin
        job.beats[0][47:32] = new_id[15:0];
        if (ends.size() > 0)
          job.ends[0][47:32] = new_id[15:0];
      end
      job.well_formed = well_formed;
      job.compressions = compressions;
      return job;
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------

  class hbs_access;
    bit          write;
    logic [7:0]  address;
    logic [31:0] write_data;
    logic [31:0] read_data;
    bit          done;
    bit          aborted;
    bit          started;
    realtime     start_time;
    longint      start_cycle;
    longint      start_core_cycle;
    longint      earliest;
    realtime     ack_time;
    longint      ack_core_cycle;
    longint      ack_host_cycle;
    int          latency;
    int          core_latency;
    bit          after_host_reset;
    bit          in_core_reset;

    function new(bit write, logic [7:0] address, logic [31:0] write_data);
      this.write = write;
      this.address = address;
      this.write_data = write_data;
    endfunction
  endclass

endpackage
