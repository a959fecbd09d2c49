--- a/tb/hbs_tb_pkg.sv
+++ b/tb/hbs_tb_pkg.sv
@@ -21,7 +21,7 @@
   localparam logic [7:0] ADDR_LAST_CYCLES  = 8'h28;
   localparam logic [7:0] ADDR_SCRATCH      = 8'h2C;
 
-  localparam logic [31:0] ID_VALUE         = 32'h48425301;
+  localparam logic [31:0] ID_VALUE         = 32'h48425302;
 
   localparam int HOST_LATENCY              = 2;
   localparam int CORE_LATENCY_MAX          = 12;
