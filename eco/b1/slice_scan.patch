--- a/slice_scan.sv
+++ b/slice_scan.sv
@@ -5,6 +5,7 @@
   input  logic                     logic_rst,
   input  logic                     enable,
   input  logic                     hold,
+  input  logic                     credits_low,
   input  logic [BANKS-1:0]         bank_write_valid,
   input  logic [BANKS*ROW_W-1:0]   bank_write_row,
   input  logic [BANKS-1:0]         bank_write_value,
@@ -116,6 +117,7 @@
   logic        picked_in_offer;
   logic [4:0]  scan_pointer;
   logic        same_group;
+  logic        group_hold;
 
   always_comb begin
     for (int g = 0; g < 32; g++) begin
@@ -145,7 +147,7 @@
       same_group <= 1'b0;
     end else if (!hold) begin
       scan_group_valid <= enable && |group_any;
-      if (enable && |group_any) begin
+      if (enable && |group_any && !group_hold) begin
         group_pointer <= group_pick + 5'd1;
       end
       same_group <= offer_next && scan_group_index == group_pick;
@@ -165,8 +167,13 @@
   logic [4:0]  bit_start;
   logic [4:0]  bit_pick;
 
-  assign group_bits = active[32*scan_group_index +: 32];
-  assign bit_start = same_group ? offer_pointer : scan_pointer;
+  // with fewer than two request credits the refused queues keep their bits, so the walk takes its start from the
+  // latest offer of any group and the group stage stays on a group until the walk has offered bit 31, and bits 31,
+  // 0 and 1 read as set. The hold ends a cycle after that offer and the group stage is a cycle ahead, so bits 0 and
+  // 1 follow and the next group's walk starts at bit 2
+  assign group_bits = active[32*scan_group_index +: 32] | {credits_low, 29'd0, {2{credits_low}}};
+  assign group_hold = credits_low && offer_queue[4:0] != 5'd31;
+  assign bit_start = (same_group || credits_low) ? offer_pointer : scan_pointer;
   assign bit_pick = encode(first_from(group_bits, bit_start));
   assign offer_next = enable && scan_group_valid && |group_bits;
 
