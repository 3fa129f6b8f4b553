# the class-qualified request gate, on spare gates alone
set expected_registers {}
set expected_changes {req_valid}
# B1's logic is A0's wherever the slice holds two request credits or more, so the gate's changed nets are
# found as A0 nets that differ from a B1 net only below that
set unchanged_when {request_credits {$value >= 2}}
# the gate is a NOR2 and a NAND2 over A0's flop outputs, and an inverter for each bit at hand only inverted
set largest_patch 4

source [file join [file dirname [info script]] b1.tcl]
