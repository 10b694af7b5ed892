--- a/rtl/shard.sv
+++ b/rtl/shard.sv
@@ -32,7 +32,7 @@
   localparam logic [1:0] OP_LOOKUP = 2'd0;
   localparam logic [1:0] OP_INSERT = 2'd1;
   localparam logic [1:0] OP_DELETE = 2'd2;
-  localparam logic [1:0] OP_RESERVED = 2'd3;
+  localparam logic [1:0] OP_PEEK = 2'd3;
 
   localparam logic [2:0] ST_HIT = 3'd0;
   localparam logic [2:0] ST_MISS = 3'd1;
@@ -41,7 +41,6 @@
   localparam logic [2:0] ST_EXISTS = 3'd4;
   localparam logic [2:0] ST_DELETED = 3'd5;
   localparam logic [2:0] ST_FULL = 3'd6;
-  localparam logic [2:0] ST_ERROR = 3'd7;
 
   // Lowest set bit, one-hot
   function automatic logic [7:0] lowest(input logic [7:0] bits);
@@ -332,7 +331,7 @@
       way_valid[w] = bucket_row[24 * w + 23];
       way_index[w] = bucket_row[24 * w +: 10];
       way_store[w] = way_index[w][9];
-      match[w] = way_valid[w] && (bucket_row[24 * w + 10 +: 13] == s0_signature) && !s0_checked[w] && (s0_op != OP_RESERVED);
+      match[w] = way_valid[w] && (bucket_row[24 * w + 10 +: 13] == s0_signature) && !s0_checked[w];
     end
   end
 
@@ -584,10 +583,9 @@
 
   always_comb begin
     case (s1_op)
-      OP_LOOKUP: status = hit ? ST_HIT : ST_MISS;
       OP_INSERT: status = hit ? ST_EXISTS : s1_miss_status;
       OP_DELETE: status = hit ? ST_DELETED : ST_MISS;
-      default: status = ST_ERROR;
+      default: status = hit ? ST_HIT : ST_MISS;
     endcase
   end
 
@@ -619,10 +617,16 @@
     end
   end
 
+  // A peek hit writes back the row that it read, which the miss row holds
+  // for every operation but an insert. The forward carries the same row.
+  logic s1_peek;
+
+  assign s1_peek = s1_op == OP_PEEK;
+
   always_comb begin
-    if (hit0) begin
+    if (hit0 && !s1_peek) begin
       recency_row_out = s1_recency_hit0;
-    end else if (hit1) begin
+    end else if (hit1 && !s1_peek) begin
       recency_row_out = s1_recency_hit1;
     end else begin
       recency_row_out = s1_recency_miss;
