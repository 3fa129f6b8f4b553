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
