--- a/rtl/part/bank_arbiter.sv
+++ b/rtl/part/bank_arbiter.sv
@@ -19,8 +19,26 @@
     end
   end
 
+  // REFUSAL COUNT
+  // The count stops at four, where the drain takes the slot or the count restarts, so bit 2
+  // alone marks the drain's turn. A refusal needs bit 2 low, so the increment runs only to 4.
+  logic [2:0] refusal_count;
+  logic drain_turn;
+  logic refused;
+
+  assign drain_turn = refusal_count[2] & drain_request;
+  assign refused = blend_grant & drain_request;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      refusal_count <= 3'd0;
+    end else if (slot_end) begin
+      refusal_count <= refused ? refusal_count + 3'd1 : 3'd0;
+    end
+  end
+
   // GRANTS
-  assign blend_grant = slot_end & ready_any;
-  assign drain_grant = slot_end & drain_request & ~ready_any;
+  assign blend_grant = slot_end & ready_any & ~drain_turn;
+  assign drain_grant = slot_end & drain_request & (~ready_any | drain_turn);
 
 endmodule
