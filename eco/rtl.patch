diff --git a/rtl/hbs_registers.sv b/rtl/hbs_registers.sv
index b67df2d..273d7d3 100644
--- a/rtl/hbs_registers.sv
+++ b/rtl/hbs_registers.sv
@@ -20,6 +20,8 @@ module hbs_registers (
   input  logic [17:0] job_name,
   input  logic [1:0]  contexts_busy,
   input  logic        output_active,
+  input  logic        job_valid,
+  input  logic        job_ready,
   output logic        intake_hold
 );
 
@@ -41,6 +43,7 @@ module hbs_registers (
   logic        clear_counters;
 
   logic        dropped;
+  logic        waited;
   logic [31:0] jobs_in;
   logic [31:0] jobs_out;
   logic [31:0] jobs_dropped;
@@ -91,6 +94,18 @@ module hbs_registers (
     end
   end
 
+  // A beat that waits in the cycle of the clearing write keeps the flag
+  // set, as for dropped.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      waited <= 1'b0;
+    end else if (job_valid && !job_ready) begin
+      waited <= 1'b1;
+    end else if (write_status && core_wdata[9]) begin
+      waited <= 1'b0;
+    end
+  end
+
   // ----------------------------------------------------------------
   // Counters
   // ----------------------------------------------------------------
@@ -142,7 +157,7 @@ module hbs_registers (
   always_comb begin
     case (word)
       WORD_CONTROL:      core_rdata = {31'd0, intake_hold};
-      WORD_STATUS:       core_rdata = {23'd0, dropped, 5'd0, output_active, contexts_busy};
+      WORD_STATUS:       core_rdata = {22'd0, waited, dropped, 5'd0, output_active, contexts_busy};
       WORD_JOBS_IN:      core_rdata = jobs_in;
       WORD_JOBS_OUT:     core_rdata = jobs_out;
       WORD_JOBS_DROPPED: core_rdata = jobs_dropped;
diff --git a/rtl/hbs_regport.sv b/rtl/hbs_regport.sv
index 313c66d..4efc643 100644
--- a/rtl/hbs_regport.sv
+++ b/rtl/hbs_regport.sv
@@ -25,9 +25,9 @@ module hbs_regport (
   input  logic [31:0] core_rdata
 );
 
-  // Revision 3 is the first layout with LAST_JOB in its RTL
+  // Revision 4 is release 2.1, the metal fix of 2.0 with STATUS bit 9
   localparam logic [23:0] ID_DESIGN   = 24'h48_4253;
-  localparam logic [7:0]  ID_REVISION = 8'h03;
+  localparam logic [7:0]  ID_REVISION = 8'h04;
 
   typedef enum logic [1:0] {
     HOST_IDLE,
diff --git a/rtl/hbs_top.sv b/rtl/hbs_top.sv
index e49eff9..7050feb 100644
--- a/rtl/hbs_top.sv
+++ b/rtl/hbs_top.sv
@@ -536,6 +536,8 @@ module hbs_top
     .job_name           (finish_job),
     .contexts_busy      (context_busy),
     .output_active      (output_active),
+    .job_valid          (job_valid),
+    .job_ready          (job_ready),
     .intake_hold        (intake_hold)
   );
 
