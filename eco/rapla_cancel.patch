--- a/rtl/rapla_cancel.v
+++ b/rtl/rapla_cancel.v
@@ -51,6 +51,7 @@
     reg         held_valid;
     reg  [55:0] held_key;
     reg         held_op;
+    reg         held_first_insert;
     reg         ending;
 
     wire        out_space;
@@ -59,9 +60,11 @@
     assign step = next_valid & ~ending & out_space;
 
     // The held record closes when a different key arrives or the batch ends.
-    // Whether a closed record leaves is decided by held_emit alone.
+    // Whether a closed record leaves is decided by held_emit alone. A group
+    // that began with an insert and ends with a delete leaves nothing.
     wire        held_close = held_valid & (ending ? out_space : (step & ~same_key));
-    wire        held_emit  = held_close;
+    wire        held_emit  = held_close & (held_op | ~held_first_insert);
+    wire        held_start = step & ~(held_valid & same_key);
     wire        token_emit = ending & ~held_valid & out_space;
 
     always @(posedge clk) begin
@@ -69,6 +72,9 @@
             held_key <= next_key;
             held_op  <= next_op;
         end
+        if (held_start) begin
+            held_first_insert <= next_op;
+        end
     end
 
     always @(posedge clk) begin
