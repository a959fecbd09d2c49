diff --git a/tb/hbs_tb_pkg.sv b/tb/hbs_tb_pkg.sv
index 155ea01..75266aa 100644
--- a/tb/hbs_tb_pkg.sv
+++ b/tb/hbs_tb_pkg.sv
@@ -24,7 +24,7 @@ package hbs_tb_pkg;
 
   // Revision 3 is release 2.0. Release 1.1 reads 0x48425302 with the
   // same register map, so only this value tells the two apart.
-  localparam logic [31:0] ID_VALUE         = 32'h48425303;
+  localparam logic [31:0] ID_VALUE         = 32'h48425304;
 
   localparam int HOST_LATENCY              = 2;
   localparam int CORE_LATENCY_MAX          = 12;
