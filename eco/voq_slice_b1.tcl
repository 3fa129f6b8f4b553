# the class-qualified request gate and the last-credit scan, on spare gates alone
set expected_registers {}
set expected_changes {req_valid u_scan.group_pointer u_scan.bit_pointer u_scan.offer_queue}
# Yosys maps B1's new terms over A0's flop outputs onto the spare kinds in 19 gates, 16 of them for the scan
set largest_patch 19

source [file join [file dirname [info script]] b1.tcl]
