# closure ECO on a routed database, threshold stage: the last setup misses are mended by giving cells of
# their worst paths a lower threshold voltage (RVT to LVT, then LVT to SLVT), and the last slew misses by
# giving their nets' drivers the same. SLVT stays barred to the flow's own repair (flow/flow.mk) and the
# stage takes it for a few cells, as the resizer's threshold swap does; the layout metrics script judges
# the SLVT share. The ASAP7 threshold
# variants of a cell share its footprint and its pin shapes, so no cell moves and no wire changes; the
# routing stays as routed, and eco_finish fills, checks and reports the result.
#
# The resizer's own threshold swap crashed the slice's second edit round of layout_16 (a segmentation
# fault in grt::GlobalRouter::addDirtyNet under dbInst::swapMaster), so the swap is made here, in a
# session that never starts the global router.
#
# ECO_VT_MARGIN_PS is the setup slack sought at the slow corner; the stage stops with an error if a path
# under it has no cell left to swap, if a pin stays over its slew limit, or if the swaps take hold at either
# corner below ECO_VT_HOLD_PS.
source $::env(SCRIPTS_DIR)/load.tcl
close [open [file join $::env(RESULTS_DIR) 6_0_eco_none.sdc] w]
load_design 6_0_eco_routed.odb 6_0_eco_none.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set report [open [file join $::env(REPORTS_DIR) 6_0_eco.rpt] a]
proc note { text } {
  puts $::report $text
  flush $::report
  utl::info FLW 880 $text
}
note "threshold stage on 6_0_eco_routed.odb"

# the routed database's own extraction, as the edit session reads it (flow/scripts/eco_repair.tcl)
# the edit session of the next round clears this folder (eco_edit)
set work [file join $::env(OBJECTS_DIR) eco]
file mkdir $work
file delete [file join $work vt_unchanged]
set copy [file join $work 6_0_eco_vt.odb]
set spef [file join $work 6_0_eco_vt.spef]
set script [file join $work 6_0_eco_vt.tcl]
write_db $copy
set out [open $script w]
puts $out [list read_db $copy]
puts $out "define_process_corner -ext_model_index 0 X"
puts $out [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
puts $out [list write_spef $spef]
close $out
file delete $spef
exec $::env(OPENROAD_EXE) -no_init -exit $script > [file join $work 6_0_eco_vt.log] 2>@1
if { ![file exists $spef] } {
  utl::error FLW 893 "the threshold stage's extraction wrote no SPEF"
}
file delete $copy
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

proc slack_ps { corner kind } {
  return [expr { [sta::worst_slack_scene [sta::find_scene $corner] $kind] * 1e12 }]
}
proc summary { stage } {
  foreach corner $::env(CORNERS) {
    note [format "%s %s: setup %.1f ps, hold %.1f ps" $stage $corner [slack_ps $corner max] [slack_ps $corner min]]
  }
}
summary "threshold stage, before"
foreach c $::env(CORNERS) {
  set hold_before($c) [slack_ps $c min]
}

# the lower-threshold variant of a master, or "" where there is none
proc faster { name } {
  foreach { from to } { _ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL } {
    if { [string match "*$from" $name] } {
      set other "[string range $name 0 end-[string length $from]]$to"
      if { [$::db findMaster $other] != "NULL" && [get_lib_cells -quiet */$other] != "" } {
        return $other
      }
      return ""
    }
  }
  return ""
}

set margin $::env(ECO_VT_MARGIN_PS)
set swapped {}
set corner [lindex $::env(CORNERS) 0]
for { set pass 0 } { $pass < 100 } { incr pass } {
  if { [slack_ps $corner max] >= $margin } {
    break
  }
  # the worst path of each path group that is under the margin
  set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
              -slack_max [sta::time_sta_ui [expr { $margin * 1e-12 }]]]
  set done 0
  foreach end $ends {
    # the combinational cells of the data path: not the launching register, not a clock cell
    foreach point [lrange [get_property $end points] 1 end] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] != "output" } {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if { $inst == "NULL" || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]] } {
        continue
      }
      set other [faster [[$inst getMaster] getName]]
      if { $other == "" } {
        continue
      }
      set from [[$inst getMaster] getName]
      replace_cell [$inst getName] $other
      lappend swapped "[$inst getName] $from $other"
      incr done
    }
  }
  if { $done == 0 } {
    summary "threshold stage, stopped"
    utl::error FLW 894 [format "setup %.1f ps at %s: the worst path has no cell left to swap" [slack_ps $corner max] $corner]
  }
}
# pins over their slew limit at any corner: the driver of each one's net takes its lower-threshold variant,
# whose stronger drive sharpens the edge over the same wire (the top's round 5 left clkbuf_eco_2/A, at the
# far end of a clock net that runs 106 um east from its driver, 3.5 ps over the limit at FF)
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if { [string match "*VIOLATED*" $line] } {
      set name [lindex $line 0]
      if { $name ni $pins } {
        lappend pins $name
      }
    }
  }
  return $pins
}
for { set pass 0 } { $pass < 3 } { incr pass } {
  set pins [slew_pins]
  if { [llength $pins] == 0 } {
    break
  }
  set done 0
  foreach name $pins {
    # the pin's net and its driver, read in the database (an instance pin or a port of the level)
    set iterm [$block findITerm $name]
    set net [expr { $iterm == "NULL" ? [[$block findBTerm $name] getNet] : [$iterm getNet] }]
    if { $net == "NULL" } {
      utl::error FLW 896 "slew pin $name has no net"
    }
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set inst [$driver getInst]
      set other [faster [[$inst getMaster] getName]]
      if { $other == "" } {
        continue
      }
      set from [[$inst getMaster] getName]
      replace_cell [$inst getName] $other
      lappend swapped "[$inst getName] $from $other (slew at $name)"
      incr done
    }
  }
  if { $done == 0 } {
    utl::error FLW 896 "[llength $pins] pins over the slew limit and no driver left to swap: [lrange $pins 0 4]"
  }
}
note "pins over the slew limit after the stage: [llength [slew_pins]]"
summary "threshold stage, after"
note "cells given a lower threshold: [llength $swapped]"
foreach line $swapped {
  note "  $line"
}
if { [llength [slew_pins]] > 0 } {
  utl::error FLW 896 "pins over the slew limit after the stage: [lrange [slew_pins] 0 4]"
}
if { [slack_ps $corner max] < $margin } {
  utl::error FLW 894 [format "setup %.1f ps at %s after 100 passes" [slack_ps $corner max] $corner]
}
# hold may not fall below ECO_VT_HOLD_PS, nor below its own figure before the stage where that was lower
foreach c $::env(CORNERS) {
  if { [slack_ps $c min] < min($hold_before($c), $::env(ECO_VT_HOLD_PS)) } {
    utl::error FLW 895 [format "hold %.1f ps at %s after the swap" [slack_ps $c min] $c]
  }
}
close $report
# nothing swapped: the routed database and its finished results stand (the eco_vt target skips eco_finish)
if { [llength $swapped] == 0 } {
  close [open [file join $work vt_unchanged] w]
  exit
}
file copy -force [file join $::env(RESULTS_DIR) 6_0_eco_routed.odb] [file join $work 6_0_eco_routed_before_vt.odb]
write_db [file join $::env(RESULTS_DIR) 6_0_eco_routed.odb]
exit
