--- a/rtl/frame_parser.sv
+++ b/rtl/frame_parser.sv
@@ -11,6 +11,7 @@
   /* verilator lint_on SYNCASYNCNET */
   input  lane_word_t  word,
   input  logic        cut,
+  input  logic [31:0] now,
   input  ctx_result_t ctx_result,
   output ctx_req_t    ctx_req,
   output corr_req_t   corr_req,
@@ -92,21 +93,27 @@
   logic       code_seen;
   logic       gap_seen;
   logic [31:0] sof_time;
-  logic [31:0] last_time;
+  logic [31:0] last_time;     // core time one cycle back
 
   always_ff @(posedge clk) begin
     if (is_sof) begin
       code_seen <= word.err;
       gap_seen <= 1'b0;
       sof_time <= word.ctime;
-      last_time <= word.ctime;
     end else if (data_word) begin
       code_seen <= code_seen || word.err || (word.k != 4'b0000);
       gap_seen <= gap_seen || word.gap;
-      last_time <= word.ctime;
     end
   end
 
+  // A cut frame ends at the core time of the cut, not at its last word. That
+  // time is later than every record already released, so the cut record
+  // keeps its place in the order even when the lane's clock stopped long
+  // before the reset.
+  always_ff @(posedge clk) begin
+    last_time <= now;
+  end
+
   // CRC DELAY LINE
   // The word is held for one cycle, since the last one before the EOF is the
   // CRC itself. Its share of the CRC update is computed on the way in, which
--- a/rtl/xcor.sv
+++ b/rtl/xcor.sv
@@ -188,6 +188,7 @@
     .rst_n       (core_rst_n),
     .word        (lane_word[0]),
     .cut         (lane_cut[0]),
+    .now         (now[31:0]),
     .ctx_result  (ctx_result_a),
     .ctx_req     (ctx_req[0]),
     .corr_req    (corr_req[0]),
@@ -203,6 +204,7 @@
     .rst_n       (core_rst_n),
     .word        (lane_word[1]),
     .cut         (lane_cut[1]),
+    .now         (now[31:0]),
     .ctx_result  (ctx_result_a),
     .ctx_req     (ctx_req[1]),
     .corr_req    (corr_req[1]),
@@ -218,6 +220,7 @@
     .rst_n       (core_rst_n),
     .word        (lane_word[2]),
     .cut         (lane_cut[2]),
+    .now         (now[31:0]),
     .ctx_result  (ctx_result_b),
     .ctx_req     (ctx_req[2]),
     .corr_req    (corr_req[2]),
@@ -233,6 +236,7 @@
     .rst_n       (core_rst_n),
     .word        (lane_word[3]),
     .cut         (lane_cut[3]),
+    .now         (now[31:0]),
     .ctx_result  (ctx_result_b),
     .ctx_req     (ctx_req[3]),
     .corr_req    (corr_req[3]),
