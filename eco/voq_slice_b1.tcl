# the class-qualified request gate and the last-credit scan, on spare gates alone
set expected_registers {}
set expected_changes {req_valid u_scan.group_pointer u_scan.bit_pointer u_scan.offer_queue}
# B1's logic is A0's wherever the slice holds two request credits or more, so the scan's changed nets are
# found as A0 nets that differ from a B1 net only below that
set unchanged_when {request_credits {$value >= 2}}
# Yosys maps B1's new terms over A0's flop outputs onto the spare kinds in 19 gates, 16 of them for the scan
set largest_patch 19

source [file join [file dirname [info script]] b1.tcl]
