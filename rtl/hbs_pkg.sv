// ------------------------------------------------------------------
// hbs_pkg.sv   shared sizes, tag fields and SHA-256 constants
// ------------------------------------------------------------------

package hbs_pkg;

  // ----------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------

  localparam int LANES               = 3;
  localparam int CLUSTERS            = 4;
  localparam int CHAINS              = 67;
  localparam int QUEUE_SLOTS         = 42;
  localparam int CLUSTER_SCAN_CHAINS = 20;
  localparam int TOP_SCAN_CHAINS     = 88;

  // ----------------------------------------------------------------
  // Operations
  // ----------------------------------------------------------------

  localparam logic [1:0] OP_KEYGEN = 2'd0;
  localparam logic [1:0] OP_SIGN   = 2'd1;
  localparam logic [1:0] OP_VERIFY = 2'd2;

  // ----------------------------------------------------------------
  // Job types
  // ----------------------------------------------------------------

  localparam logic [2:0] JOB_KEY      = 3'd0;
  localparam logic [2:0] JOB_MASK     = 3'd1;
  localparam logic [2:0] JOB_F1       = 3'd2;
  localparam logic [2:0] JOB_F2       = 3'd3;
  localparam logic [2:0] JOB_SECRET   = 3'd4;
  localparam logic [2:0] JOB_SEED_PUB = 3'd5;
  localparam logic [2:0] JOB_SEED_SK  = 3'd6;

  // ----------------------------------------------------------------
  // Job tag
  // ----------------------------------------------------------------

  typedef struct packed {
    logic       context_id;
    logic [2:0] job_type;
    logic [6:0] chain;
    logic [3:0] hash_address;
    logic       spare;
  } job_tag_t;

  // ----------------------------------------------------------------
  // Context store rows, per bank
  // ----------------------------------------------------------------

  localparam logic [7:0] ROW_CHAIN_VALUE = 8'd0;
  localparam logic [7:0] ROW_F_MIDSTATE  = 8'd68;
  localparam logic [7:0] ROW_BITMASK     = 8'd136;
  localparam logic [7:0] ROW_PUB_SEED    = 8'd204;
  localparam logic [7:0] ROW_SK_SEED     = 8'd205;
  localparam logic [7:0] ROW_PUB_MID     = 8'd206;
  localparam logic [7:0] ROW_SK_MID      = 8'd207;

  // ----------------------------------------------------------------
  // SHA-256 constants
  // ----------------------------------------------------------------

  localparam logic [255:0] SHA256_IV = {
    32'h6a09e667, 32'hbb67ae85, 32'h3c6ef372, 32'ha54ff53a,
    32'h510e527f, 32'h9b05688c, 32'h1f83d9ab, 32'h5be0cd19
  };

  // Padding of the second block of a 96-byte message
  localparam logic [255:0] PAD_768 = {
    32'h80000000, 32'h00000000, 32'h00000000, 32'h00000000,
    32'h00000000, 32'h00000000, 32'h00000000, 32'h00000300
  };

  function automatic logic [31:0] round_constant(input logic [5:0] round);
    case (round)
      6'd0:  return 32'h428a2f98;
      6'd1:  return 32'h71374491;
      6'd2:  return 32'hb5c0fbcf;
      6'd3:  return 32'he9b5dba5;
      6'd4:  return 32'h3956c25b;
      6'd5:  return 32'h59f111f1;
      6'd6:  return 32'h923f82a4;
      6'd7:  return 32'hab1c5ed5;
      6'd8:  return 32'hd807aa98;
      6'd9:  return 32'h12835b01;
      6'd10: return 32'h243185be;
      6'd11: return 32'h550c7dc3;
      6'd12: return 32'h72be5d74;
      6'd13: return 32'h80deb1fe;
      6'd14: return 32'h9bdc06a7;
      6'd15: return 32'hc19bf174;
      6'd16: return 32'he49b69c1;
      6'd17: return 32'hefbe4786;
      6'd18: return 32'h0fc19dc6;
      6'd19: return 32'h240ca1cc;
      6'd20: return 32'h2de92c6f;
      6'd21: return 32'h4a7484aa;
      6'd22: return 32'h5cb0a9dc;
      6'd23: return 32'h76f988da;
      6'd24: return 32'h983e5152;
      6'd25: return 32'ha831c66d;
      6'd26: return 32'hb00327c8;
      6'd27: return 32'hbf597fc7;
      6'd28: return 32'hc6e00bf3;
      6'd29: return 32'hd5a79147;
      6'd30: return 32'h06ca6351;
      6'd31: return 32'h14292967;
      6'd32: return 32'h27b70a85;
      6'd33: return 32'h2e1b2138;
      6'd34: return 32'h4d2c6dfc;
      6'd35: return 32'h53380d13;
      6'd36: return 32'h650a7354;
      6'd37: return 32'h766a0abb;
      6'd38: return 32'h81c2c92e;
      6'd39: return 32'h92722c85;
      6'd40: return 32'ha2bfe8a1;
      6'd41: return 32'ha81a664b;
      6'd42: return 32'hc24b8b70;
      6'd43: return 32'hc76c51a3;
      6'd44: return 32'hd192e819;
      6'd45: return 32'hd6990624;
      6'd46: return 32'hf40e3585;
      6'd47: return 32'h106aa070;
      6'd48: return 32'h19a4c116;
      6'd49: return 32'h1e376c08;
      6'd50: return 32'h2748774c;
      6'd51: return 32'h34b0bcb5;
      6'd52: return 32'h391c0cb3;
      6'd53: return 32'h4ed8aa4a;
      6'd54: return 32'h5b9cca4f;
      6'd55: return 32'h682e6ff3;
      6'd56: return 32'h748f82ee;
      6'd57: return 32'h78a5636f;
      6'd58: return 32'h84c87814;
      6'd59: return 32'h8cc70208;
      6'd60: return 32'h90befffa;
      6'd61: return 32'ha4506ceb;
      6'd62: return 32'hbef9a3f7;
      default: return 32'hc67178f2;
    endcase
  endfunction

endpackage
