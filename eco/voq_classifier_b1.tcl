# the invalid map entry flag: its set and clear logic and the status read, on spare gates and one spare flop
set expected_registers {u_registers.invalid_map}
set expected_changes {u_registers.cfg_rdata u_registers.invalid_map}
set largest_patch 40

source [file join [file dirname [info script]] b1.tcl]
