# stepping B1, check session: the patch that flow/scripts/eco_route.tcl routed (6_0_eco_routed.odb) is checked
# for corner spacing and written as the b1 variant's fill step. A failed check leaves the nets of its markers
# in release.txt, and the next route attempt routes them afresh from this attempt's database
source $::env(PROJECT_DIR)/flow/scripts/eco_common.tcl
source $::env(PROJECT_DIR)/eco/spares.tcl
set report [open [file join $::env(REPORTS_DIR) eco_b1.rpt] a]

read_db [file join $::env(RESULTS_DIR) 6_0_eco_routed.odb]
set block [ord::get_db_block]
set in [open [file join $work touched.txt]]
set touched [split [string trim [read $in]] \n]
close $in

# The router judges no corner spacing against the clock nets that the route holds as special wiring, so the
# routed database is checked afresh in a session of its own, and only markers that A0's routed database
# lacks count. A check of the slice's whole die grew past 40 GB (layout_8), so both databases are checked
# over the same boxes only. The router also moves neighbours of the patch, some far from its pins (B1's
# first slice route: 214 other nets, 16 corner-spacing markers outside the pins' window at sign-off), so
# the boxes cover every wire that differs from A0's, 1 um round it, and the patch's pins, 5 um round them
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set a0_wires [file join $work wires_a0.txt]
set a0_db [file join $::env(ECO_BASE) 6_final.odb]
if { ![file exists $a0_wires] || [file mtime $a0_wires] < [file mtime $a0_db] } {
  set script [file join $work wires_a0.tcl]
  set out [open $script w]
  puts $out [list read_db $a0_db]
  puts $out [list source [file join $::env(PROJECT_DIR) eco spares.tcl]]
  puts $out "set out \[open [list $a0_wires.part] w\]"
  puts $out {dict for {name item} [eco::wire_shapes [ord::get_db_block]] { puts $out [join [list $name {*}$item] \t] }}
  puts $out {close $out}
  close $out
  exec $::env(OPENROAD_EXE) -no_init -exit $script > [file join $work wires_a0.log] 2>@1
  file rename -force $a0_wires.part $a0_wires
}
set before {}
set in [open $a0_wires]
while { [gets $in line] >= 0 } {
  lassign [split $line \t] name signature list
  dict set before $name [list $signature $list]
}
close $in
set after [eco::wire_shapes $block]
set changed {}
set new_shapes {}
dict for {name item} $after {
  lassign $item signature list
  lassign [expr { [dict exists $before $name] ? [dict get $before $name] : {{} {}} }] old_signature old
  if { $old_signature eq $signature } {
    continue
  }
  lappend changed $name
  set seen [dict create]
  foreach shape $old {
    dict set seen $shape 1
  }
  set added [lmap shape $list { expr { [dict exists $seen $shape] ? [continue] : $shape } }]
  # a wire that was only rewritten in place is checked along its whole length
  lappend new_shapes {*}[expr { [llength $added] ? $added : $list }]
}
set others [llength [lmap name $changed { expr { $name in $touched ? [continue] : $name } }]]
note "wires changed against A0: [llength $changed] nets, $others of them other than the patch's"

# tiles of 4 um that a new wire's box (1 um round it) or a patch pin's (5 um round it) meets, checked in
# boxes of at most 4 by 4 tiles and 1 um over their neighbours. A check's memory grows fast with its box:
# the first slice route's changed wires joined into a box of 64 by 56 um, whose check of A0 had reached
# 16.7 GB when it was stopped, where one of 20 by 20 um took 3 GB
set tile [expr { 4 * $dbu }]
set rects {}
foreach shape $new_shapes {
  set fields [split $shape :]
  if { [lindex $fields 0] == "V" } {
    lassign [lrange $fields 2 3] x y
    lappend rects [list [expr { $x - $dbu }] [expr { $y - $dbu }] [expr { $x + $dbu }] [expr { $y + $dbu }]]
  } else {
    lassign [lrange $fields 1 4] x0 y0 x1 y1
    lappend rects [list [expr { $x0 - $dbu }] [expr { $y0 - $dbu }] [expr { $x1 + $dbu }] [expr { $y1 + $dbu }]]
  }
}
foreach name $touched {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  set boxes [lmap iterm [$net getITerms] { [$iterm getInst] getBBox }]
  lappend boxes {*}[lmap bterm [$net getBTerms] { $bterm getBBox }]
  foreach box $boxes {
    lappend rects [list [expr { [$box xMin] - 5 * $dbu }] [expr { [$box yMin] - 5 * $dbu }] \
      [expr { [$box xMax] + 5 * $dbu }] [expr { [$box yMax] + 5 * $dbu }]]
  }
}
if { [llength $rects] == 0 } {
  utl::error FLW 871 "no changed wire and no pin of the patch's nets was found for the check"
}
set chunks [dict create]
foreach rect $rects {
  lassign $rect x0 y0 x1 y1
  set x0 [expr { max($x0, [$die xMin]) }]
  set y0 [expr { max($y0, [$die yMin]) }]
  set x1 [expr { min($x1, [$die xMax]) }]
  set y1 [expr { min($y1, [$die yMax]) }]
  for { set i [expr { $x0 / $tile }] } { $i <= $x1 / $tile } { incr i } {
    for { set j [expr { $y0 / $tile }] } { $j <= $y1 / $tile } { incr j } {
      set key "[expr { $i / 4 }] [expr { $j / 4 }]"
      if { ![dict exists $chunks $key] } {
        dict set chunks $key [list $i $j $i $j]
        continue
      }
      lassign [dict get $chunks $key] i0 j0 i1 j1
      dict set chunks $key [list [expr { min($i0, $i) }] [expr { min($j0, $j) }] [expr { max($i1, $i) }] \
        [expr { max($j1, $j) }]]
    }
  }
}
set window {}
dict for {key span} $chunks {
  lassign $span i0 j0 i1 j1
  lappend window [list [expr { max([$die xMin], $i0 * $tile - $dbu) }] [expr { max([$die yMin], $j0 * $tile - $dbu) }] \
    [expr { min([$die xMax], ($i1 + 1) * $tile + $dbu) }] [expr { min([$die yMax], ($j1 + 1) * $tile + $dbu) }]]
}
set area 0
foreach box $window {
  lassign $box x0 y0 x1 y1
  set area [expr { $area + ($x1 - $x0) / double($dbu) * ($y1 - $y0) / double($dbu) }]
}
note [format "corner-spacing check over %d boxes, %.0f um2" [llength $window] $area]

# both databases' checks run side by side, each in a session of its own
proc start_check { db name } {
  set script [file join $::work $name.tcl]
  set out [open $script w]
  puts $out [list read_db $db]
  puts $out [list set_thread_count $::env(ECO_CHECK_THREADS)]
  set index 0
  foreach box $::window {
    set check [file join $::work ${name}_$index.rpt]
    file delete $check
    puts $out [list drt::check_drc -box $box -output_file $check -marker_name b1]
    incr index
  }
  close $out
  return [open |[list $::env(OPENROAD_EXE) -no_init -exit $script >& [file join $::work $name.log]] w]
}
proc window_markers { name } {
  set corners [dict create]
  for { set index 0 } { $index < [llength $::window] } { incr index } {
    set check [file join $::work ${name}_$index.rpt]
    if { ![file exists $check] } {
      utl::error FLW 872 "the check $name wrote no report for box $index"
    }
    set in [open $check]
    set text [read $in]
    close $in
    set blocks [regexp -all -inline {violation type: [^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*bbox[^\n]*} $text]
    if { [llength $blocks] != [regexp -all {violation type:} $text] } {
      utl::error FLW 873 "unparsed markers in $check"
    }
    # a marker on a box's edge inside the die is the check's own (the neighbouring box, 1 um over it,
    # judges that spot whole)
    lassign [lmap value [lindex $::window $index] { expr { $value / double($::dbu) } }] x0 y0 x1 y1
    lassign [lmap value [list [$::die xMin] [$::die yMin] [$::die xMax] [$::die yMax]] { expr { $value / double($::dbu) } }] \
      die_x0 die_y0 die_x1 die_y1
    foreach item $blocks {
      if { ![string match "violation type: Corner Spacing*" $item] || ![regexp {bbox = [^\n]*} $item box] } {
        continue
      }
      regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $box -> mx0 my0 mx1 my1
      if { ($mx0 < $x0 + 0.1 && $x0 > $die_x0) || ($my0 < $y0 + 0.1 && $y0 > $die_y0) ||
           ($mx1 > $x1 - 0.1 && $x1 < $die_x1) || ($my1 > $y1 - 0.1 && $y1 < $die_y1) } {
        continue
      }
      dict set corners $box $item
    }
  }
  return $corners
}
set checks [list [start_check $a0_db corner_a0] [start_check [file join $::env(RESULTS_DIR) 6_0_eco_routed.odb] corner_b1]]
foreach check $checks {
  catch { close $check }
}
set known [dict keys [window_markers corner_a0]]
set found [window_markers corner_b1]
set new {}
dict for {box item} $found {
  if { $box ni $known } {
    lappend new $item
  }
}
note "corner-spacing check: [llength $new] new markers ([dict size $found] in all, [llength $known] in A0's route)"
if { [llength $new] > 0 } {
  fail_attempt [join $new \n] [llength $new] "corner-spacing markers"
}

# the fill step's outputs, so that the stock final report and GDS steps follow. A0's fill stays as it is,
# since the patch uses spares alone
write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
file copy -force [file join $::env(ECO_BASE) 6_final.sdc] [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
file copy -force [file join $::env(ECO_BASE) 6_final.sdc] [file join $::env(RESULTS_DIR) 6_final.sdc]
close $report
exit
