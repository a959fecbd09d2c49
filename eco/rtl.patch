--- a/rtl/hbs_registers.sv
+++ b/rtl/hbs_registers.sv
@@ -17,6 +17,7 @@
   input  logic        event_job_dropped,
   input  logic [2:0]  event_results,
   input  logic [31:0] job_cycles,
+  input  logic [17:0] job_name,
   input  logic [1:0]  contexts_busy,
   input  logic        output_active,
   output logic        intake_hold
@@ -30,6 +31,7 @@
   localparam logic [5:0] WORD_COMPRESSIONS = 6'h09;
   localparam logic [5:0] WORD_LAST_CYCLES  = 6'h0A;
   localparam logic [5:0] WORD_SCRATCH      = 6'h0B;
+  localparam logic [5:0] WORD_LAST_JOB     = 6'h0C;
 
   logic [5:0]  word;
   logic        write_strobe;
@@ -45,6 +47,7 @@
   logic [31:0] compressions;
   logic [31:0] last_cycles;
   logic [31:0] scratch;
+  logic [17:0] last_job;
 
   // ----------------------------------------------------------------
   // Write decode
@@ -120,6 +123,18 @@
     end
   end
 
+  // The op and job_id of the job that JOBS_OUT counted last, taken in the
+  // same cycle and cleared with the counters
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      last_job <= '0;
+    end else if (clear_counters) begin
+      last_job <= '0;
+    end else if (event_job_finished) begin
+      last_job <= job_name;
+    end
+  end
+
   // ----------------------------------------------------------------
   // Read multiplexer
   // ----------------------------------------------------------------
@@ -134,6 +149,7 @@
       WORD_COMPRESSIONS: core_rdata = compressions;
       WORD_LAST_CYCLES:  core_rdata = last_cycles;
       WORD_SCRATCH:      core_rdata = scratch;
+      WORD_LAST_JOB:     core_rdata = {14'd0, last_job};
       default:           core_rdata = '0;
     endcase
   end
--- a/rtl/hbs_regport.sv
+++ b/rtl/hbs_regport.sv
@@ -25,7 +25,8 @@
   input  logic [31:0] core_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4842_5301;
+  // Revision 2 adds LAST_JOB
+  localparam logic [31:0] ID_VALUE = 32'h4842_5302;
 
   typedef enum logic [1:0] {
     HOST_IDLE,
--- a/rtl/hbs_top.sv
+++ b/rtl/hbs_top.sv
@@ -451,6 +451,7 @@
   logic             event_finished_reg;
   logic [31:0]      job_cycles_reg;
   logic [2:0]       results_now;
+  logic [17:0]      finish_job;
 
   always_comb begin
     results_now = 3'd0;
@@ -474,6 +475,16 @@
     end
   end
 
+  // The op and job_id of the job whose last output beat leaves, taken
+  // before the context is freed and held for LAST_JOB
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      finish_job <= '0;
+    end else if (context_free) begin
+      finish_job <= {context_op[older_context], context_job_id[older_context]};
+    end
+  end
+
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       job_start_cycle    <= '0;
@@ -522,6 +533,7 @@
     .event_job_dropped  (event_dropped_reg),
     .event_results      (event_results_reg),
     .job_cycles         (job_cycles_reg),
+    .job_name           (finish_job),
     .contexts_busy      (context_busy),
     .output_active      (output_active),
     .intake_hold        (intake_hold)
