diff --git a/rtl/frame_parser.sv b/rtl/frame_parser.sv
index b342f61..121cbf1 100644
--- a/rtl/frame_parser.sv
+++ b/rtl/frame_parser.sv
@@ -46,9 +46,9 @@ module frame_parser
   logic is_sof;
   logic is_eof;
 
-  assign ordered_set = word.k[3] && (word.data[31:24] == 8'hBC);
+  assign ordered_set = (word.k == 4'b1000) && (word.data[31:24] == 8'hBC);
   assign eof_code = (word.data[15:8] == 8'h75) || (word.data[15:8] == 8'hD5) || (word.data[15:8] == 8'hF5) || (word.data[15:8] == 8'h35);
-  assign is_sof = word.valid && ordered_set && (word.k[2:0] == 3'b000) && (word.data[23:16] == 8'hB5) && (word.data[15:8] == word.data[7:0]);
+  assign is_sof = word.valid && ordered_set && (word.data[23:16] == 8'hB5) && (word.data[15:8] == word.data[7:0]);
   assign is_eof = word.valid && ordered_set && ((word.data[23:16] == 8'h95) || (word.data[23:16] == 8'h8A)) && (word.data[15:8] == word.data[7:0]) && eof_code;
 
   // FRAME EVENTS
