--- a/rtl/cfe_result.sv
+++ b/rtl/cfe_result.sv
@@ -149,7 +149,19 @@
     end
   end
 
-  assign res_data = {head_beat[60:13], 3'b000, head_beat[12:0]};
+  // Sequence number, beats delivered since reset modulo 8
+  // It runs on the free clock: a lone BAD_PACKET beat is delivered with every clock enable here low.
+  logic [2:0] beat_number;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      beat_number <= '0;
+    end else if (res_valid && res_ready) begin
+      beat_number <= beat_number + 1'b1;
+    end
+  end
+
+  assign res_data = {head_beat[60:13], beat_number, head_beat[12:0]};
 
   // Control state
   assign order_count_next = order_count + COUNT_BITS'(push) - COUNT_BITS'(beat_push);
