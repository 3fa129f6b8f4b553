--- a/voq_slice.sv
+++ b/voq_slice.sv
@@ -677,7 +677,8 @@
   logic [3:0] request_threshold;
   logic       request_gate;
 
-  assign request_threshold = 4'd1;
+  // classes 6 and 7 may spend the last credit, which the fabric scheduler keeps for them
+  assign request_threshold = (e3_scan_queue[2:1] == 2'b11) ? 4'd1 : 4'd2;
   assign request_gate = request_credits >= request_threshold;
 
   always_comb begin
@@ -912,6 +913,7 @@
     .logic_rst          (logic_rst),
     .enable             (sweep_done),
     .hold               (scan_hold),
+    .credits_low        (request_credits < 4'd2),
     .bank_write_valid   (active_valid),
     .bank_write_row     (active_row),
     .bank_write_value   (active_value),
