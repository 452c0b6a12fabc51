--- a/tb/rm_reference_model.sv
+++ b/tb/rm_reference_model.sv
@@ -36,7 +36,7 @@
   localparam int COUNTERS = 28;
 
   localparam int MAX_FRAME = 1514;
-  localparam bit [31:0] IDENTIFICATION = 32'h4d52_0001;
+  localparam bit [31:0] IDENTIFICATION = 32'h4d52_0103;
 
   typedef enum int {
     OUTCOME_FCS_ERROR,
--- a/tb/modena_rm_tb.sv
+++ b/tb/modena_rm_tb.sv
@@ -1956,6 +1956,13 @@
     reg_check(16'h0c40);
     reg_check(16'h0c41);
     reg_check(16'h0c42);
+
+    // the identification names the release: 4D52, then major and minor release a byte each
+    phase = "identification names the release";
+    reg_read(16'h0c42, value);
+    if (value !== 32'h4d52_0103) begin
+      fail($sformatf("identification read %08h, expected 4d520103 for release 1.3", value));
+    end
     unmapped = '{16'h0c1c, 16'h0c3f, 16'h0c43, 16'h0c7f, 16'h0d00, 16'h1000, 16'h8000, 16'hffff};
     foreach (unmapped[i]) begin
       reg_check(unmapped[i]);
