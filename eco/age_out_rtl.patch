--- a/rtl/modena_rm.v
+++ b/rtl/modena_rm.v
@@ -285,7 +285,7 @@
     .scan_en                   (scan_en),
     .time_tick                 (time_reassembly),
     .extent_log2               (extent_log2),
-    .age_limit_ticks           (age_limit[15:6]),
+    .age_limit                 (age_limit),
     .a_valid                   (a_to_fragments),
     .a_ready                   (a_fragment_ready),
     .a_data                    (a_payload_data),
--- a/rtl/rm_reassembly.v
+++ b/rtl/rm_reassembly.v
@@ -6,7 +6,7 @@
   input  wire        scan_en,
   input  wire [9:0]  time_tick,
   input  wire [2:0]  extent_log2,
-  input  wire [9:0]  age_limit_ticks,
+  input  wire [15:0] age_limit,
 
   input  wire        a_valid,
   output wire        a_ready,
@@ -228,7 +228,7 @@
     .rst_n               (rst_n),
     .time_tick           (time_tick),
     .extent_log2         (extent_log2),
-    .age_limit_ticks     (age_limit_ticks),
+    .age_limit           (age_limit),
     .extent_size         (extent_size),
     .a_header_request    (a_header_request),
     .a_end_request       (a_end_request),
--- a/rtl/rm_reassembly_match.v
+++ b/rtl/rm_reassembly_match.v
@@ -6,7 +6,7 @@
   input  wire                 rst_n,
   input  wire [9:0]           time_tick,
   input  wire [2:0]           extent_log2,
-  input  wire [9:0]           age_limit_ticks,
+  input  wire [15:0]          age_limit,
   output reg  [2:0]           extent_size,
 
   input  wire                 a_header_request,
@@ -306,8 +306,12 @@
   wire       cancelled    = stage2 & op_cancel & read_valid & (read_received == 14'd0) & ~shared;
 
   // age-out, in ticks of 64 us
-  wire [9:0] age    = time_tick - read_opened;
-  wire       expire = sweep_stage2 & read_valid & (age > age_limit_ticks);
+  // A context opened late in its tick may have lived 63 us less than the ticks elapsed, so it is freed
+  // only once 64 x ticks - 63 reaches age_limit. The ticks less one are the difference without its
+  // carry in.
+  wire [9:0] age_less_one = time_tick + ~read_opened;
+  wire       aged         = (time_tick != read_opened) & ({age_less_one, 6'd1} >= age_limit);
+  wire       expire       = sweep_stage2 & read_valid & aged;
 
   // context writes
   wire       count      = finish_live;
