--- a/rtl/rm_reg_port.v
+++ b/rtl/rm_reg_port.v
@@ -34,7 +34,9 @@
   output reg  [15:0]       age_limit
 );
 
-  localparam [31:0] IDENTIFICATION = 32'h4D52_0001;
+  // identification: 4D52 in the high half, the release in the low half as major and minor
+  // numbers, one byte each (release 1.3 is 0103); releases 1.0 to 1.2 read 0001
+  localparam [31:0] IDENTIFICATION = 32'h4D52_0103;
 
   wire host_reset_n;
   wire core_reset_n;
