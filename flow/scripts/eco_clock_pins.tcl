# closure ECO on a routed database, clock pin stage: a register whose clock pin hangs on a trunk net (a
# clock net that also feeds clock buffers) and reads a clock slew over ECO_CLOCK_SLEW_REG ps at either
# corner moves to the nearest leaf net of the same clock, one whose loads are registers alone. Both nets
# lose their wires, and the mend's route (eco_mend, which routes every net without wires) routes them;
# with no routing report (ECO_MEND_FROM unset) the mend routes those nets alone.
# The top's rebuild of layout_16 had u_register_bus.cfg_wdata[23] on the trunk net that runs from wire7574
# 65 um east to six leaf buffers, and sign-off read 102.7 ps of clock slew at its pin at TT (limit 60).
source $::env(SCRIPTS_DIR)/load.tcl
close [open [file join $::env(RESULTS_DIR) 6_0_eco_none.sdc] w]
load_design 6_0_eco_routed.odb 6_0_eco_none.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open [file join $::env(REPORTS_DIR) 6_0_eco.rpt] a]
proc note { text } {
  puts $::report $text
  flush $::report
  utl::info FLW 880 $text
}
note "clock pin stage on 6_0_eco_routed.odb"
set work [file join $::env(OBJECTS_DIR) eco]
file mkdir $work
# the routed database's own extraction, as the edit session reads it
set copy [file join $work 6_0_eco_pins.odb]
set spef [file join $work 6_0_eco_pins.spef]
set script [file join $work 6_0_eco_pins.tcl]
write_db $copy
set out [open $script w]
puts $out [list read_db $copy]
puts $out "define_process_corner -ext_model_index 0 X"
puts $out [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
puts $out [list write_spef $spef]
close $out
file delete $spef
exec $::env(OPENROAD_EXE) -no_init -exit $script > [file join $work 6_0_eco_pins.log] 2>@1
if { ![file exists $spef] } {
  utl::error FLW 897 "the clock pin stage's extraction wrote no SPEF"
}
file delete $copy
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# a standard register's clock pin; a hardened block's clock pin stays where the clock plan put it
proc is_register { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { ![$master isBlock] && [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]] }]
}
proc is_buffer_input { iterm } {
  return [expr { [$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]] }]
}
# the clock that reaches a net, by the name that the tree builder gave its nets (clknet_..._clk or
# clknet_..._ring_clk) or, for a trunk net named otherwise, by its driver's input net
proc clock_of { net } {
  for { set hop 0 } { $hop < 20 } { incr hop } {
    set name [$net getName]
    if { [regexp {_ring_clk(_|$)} $name] || $name == "ring_clk" } {
      return ring_clk
    }
    if { [regexp {_clk$} $name] || $name == "clk" } {
      return clk
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# leaf nets: clock nets whose every load is a register
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [$net isSpecial] || [$net getFirstOutput] == "NULL" } {
    continue
  }
  set leaf 1
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
      if { ![is_register $iterm] } {
        set leaf 0
        break
      }
    }
  }
  if { $leaf && $loads > 0 } {
    lappend leaves [list $net [[$net getFirstOutput] getBBox] [clock_of $net]]
  }
}

set moved {}
set cleared {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [$net isSpecial] } {
    continue
  }
  set trunk 0
  foreach iterm [$net getITerms] {
    if { [is_buffer_input $iterm] } {
      set trunk 1
      break
    }
  }
  if { !$trunk } {
    continue
  }
  set clock [clock_of $net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || ![is_register $iterm] } {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [sta::find_pin $name] slew_max]
    if { $slew <= $::env(ECO_CLOCK_SLEW_REG) } {
      continue
    }
    set box [$iterm getBBox]
    set best ""
    set best_distance 0
    foreach item $leaves {
      lassign $item leaf dbox leaf_clock
      if { $leaf_clock != $clock } {
        continue
      }
      set distance [expr { abs([$box xCenter] - [$dbox xCenter]) + abs([$box yCenter] - [$dbox yCenter]) }]
      if { $best == "" || $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
    if { $best == "" } {
      utl::error FLW 897 "no leaf net of clock '$clock' for $name"
    }
    $iterm disconnect
    $iterm connect $best
    lappend moved [format "%s (%.0f ps on %s) to %s, %.1f um from its driver" $name $slew [$net getName] \
      [$best getName] [expr { double($best_distance) / $dbu }]]
    foreach changed [list $net $best] {
      if { [$changed getName] ni $cleared } {
        lappend cleared [$changed getName]
      }
    }
  }
}
# a clock net that drives a pin over its slew limit loses its wires too, so that the mend's route takes it
# afresh on the long nets' layers (ECO_LONG_NET_UM, ECO_LONG_NET_LAYERS in flow/scripts/eco_route.tcl).
# The top's round 5 had clknet_3_6_1_clk's 228 um with 40 um on M2, and its farthest load, clkbuf_eco_2/A,
# read 323.5 ps of slew at FF against 320
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slow_nets {}
foreach line [split $text \n] {
  if { ![string match "*VIOLATED*" $line] } {
    continue
  }
  set iterm [$block findITerm [lindex $line 0]]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != "CLOCK" } {
    continue
  }
  set name [[$iterm getNet] getName]
  if { $name ni $slow_nets } {
    lappend slow_nets $name
  }
  if { $name ni $cleared } {
    lappend cleared $name
  }
}
note "clock nets with a load over its slew limit, routed afresh: [llength $slow_nets] $slow_nets"
foreach name $cleared {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
note "register clock pins moved from trunk nets to leaf nets: [llength $moved]"
foreach line $moved {
  note "  $line"
}
note "clock nets that lost their wires: [llength $cleared] $cleared"
close $report
if { [llength $cleared] > 0 } {
  file copy -force [file join $::env(RESULTS_DIR) 6_0_eco_routed.odb] [file join $work 6_0_eco_routed_before_pins.odb]
  write_db [file join $::env(RESULTS_DIR) 6_0_eco_routed.odb]
}
exit
