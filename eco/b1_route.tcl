source [file join [file dirname [info script]] spares.tcl]

set work [file join $::env(OBJECTS_DIR) eco]
set report [open [file join $::env(REPORTS_DIR) eco_b1.rpt] a]
proc note { text } {
  puts $::report $text
  flush $::report
  utl::info FLW 870 $text
}

read_db [file join $work 5_eco_edited.odb]
set block [ord::get_db_block]
set in [open [file join $work touched.txt]]
set touched [split [string trim [read $in]] \n]
close $in

# the touched nets alone, every other net held as fixed wiring, so that global routing too takes only them.
# The access points were found in the edit session, and the router's own pin access here ends in a crash
# as it writes them back
# nets of an earlier attempt's corner-spacing markers stay regular wiring (below)
set free {}
if { [file exists [file join $work free.txt]] } {
  set in [open [file join $work free.txt]]
  set free [lsort -unique [split [string trim [read $in]] \n]]
  close $in
}
set held [eco::hold_wires $block [concat $touched $free] [eco::wire_patches $block [file join $work patches.def]]]
note "nets held as fixed wiring: [llength $held], left free after corner-spacing markers: [llength $free]"
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
foreach name $touched {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0 } {
    error "net $name has no route guide"
  }
}
# a small change either settles within a few rounds or stays stuck on a held wire, so the rounds are capped
detailed_route -output_drc [file join $::env(REPORTS_DIR) eco_b1_drc.rpt] \
  -output_maze [file join $::env(RESULTS_DIR) eco_b1_maze.log] -droute_end_iter 24 -verbose 1 -no_pin_access
set violations [detailed_route_num_drvs]
eco::release_wires $held
note "detailed route violations: $violations"

# a held wire can lie across a spare's open pin, which the router may not move; the spot is kept for the next
# attempt, whose spare choice avoids it
if { $violations > 0 } {
  set in [open [file join $::env(REPORTS_DIR) eco_b1_drc.rpt]]
  set out [open [file join $work avoid.txt] a]
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} [read $in]] {
    puts $out [list $x0 $y0 $x1 $y1]
  }
  close $out
  close $in
  error "detailed routing left $violations violations"
}
foreach name $touched {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
    error "net $name was left unrouted"
  }
}

# The router judges no corner spacing against held wiring (377 such markers in sign-off's routing check on
# the classifier's first closure ECO round, with none reported by the router), so the routed database is
# checked afresh in a session of its own, and only markers that A0's routed database lacks count. Their
# boxes go to avoid.txt, so that the next attempt chooses its spares away from them. A check of the slice's
# whole die grew past 40 GB (layout_8), so both databases are checked over the same window only, the pins of
# the touched nets and 5 um round them, where every new wire lies unless the router detoured further
set window {}
foreach name $touched {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set die [$block getDieArea]
set margin [expr { 5 * [$block getDbUnitsPerMicron] }]
set window [list [expr { max([$die xMin], [tcl::mathfunc::min {*}[lmap item $window { lindex $item 0 }]] - $margin) }] \
  [expr { max([$die yMin], [tcl::mathfunc::min {*}[lmap item $window { lindex $item 1 }]] - $margin) }] \
  [expr { min([$die xMax], [tcl::mathfunc::max {*}[lmap item $window { lindex $item 2 }]] + $margin) }] \
  [expr { min([$die yMax], [tcl::mathfunc::max {*}[lmap item $window { lindex $item 3 }]] + $margin) }]]
note "corner-spacing window: [lmap value $window { expr { $value / double([$block getDbUnitsPerMicron]) } }] um"
proc corner_markers { db name } {
  set check [file join $::work $name.rpt]
  set script [file join $::work $name.tcl]
  set out [open $script w]
  puts $out [list read_db $db]
  puts $out [list set_thread_count 2]
  puts $out [list drt::check_drc -box $::window -output_file $check -marker_name b1]
  close $out
  file delete $check
  exec $::env(OPENROAD_EXE) -no_init -exit $script > [file join $::work $name.log] 2>@1
  if { ![file exists $check] } {
    error "the check $name wrote no report"
  }
  set in [open $check]
  set text [read $in]
  close $in
  set blocks [regexp -all -inline {violation type: [^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*bbox[^\n]*} $text]
  if { [llength $blocks] != [regexp -all {violation type:} $text] } {
    error "unparsed markers in $check"
  }
  set corners [dict create]
  foreach item $blocks {
    if { [string match "violation type: Corner Spacing*" $item] && [regexp {bbox = [^\n]*} $item box] } {
      dict set corners $box $item
    }
  }
  return $corners
}
set routed [file join $work 6_0_b1_routed.odb]
write_db $routed
set known [dict keys [corner_markers [file join $::env(ECO_BASE) 6_final.odb] corner_a0]]
set found [corner_markers $routed corner_b1]
set new {}
dict for {box item} $found {
  if { $box ni $known } {
    lappend new $item
  }
}
note "corner-spacing check: [llength $new] new markers ([dict size $found] in all, [llength $known] in A0's route)"
# The held net of each such marker is left as regular wiring in the next attempt, so that the router judges
# the corner against it and may move it there; a marker between touched nets alone sends its spot to
# avoid.txt
if { [llength $new] > 0 } {
  set free_out [open [file join $work free.txt] a]
  set avoid_out [open [file join $work avoid.txt] a]
  foreach item $new {
    set held_names {}
    foreach {- name} [regexp -all -inline {net:([^ \n]+)} $item] {
      if { $name ni $touched && $name ni {VDD VSS} } {
        lappend held_names $name
      }
    }
    if { [llength $held_names] > 0 } {
      puts $free_out [join $held_names \n]
    } else {
      regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $item -> x0 y0 x1 y1
      puts $avoid_out [list $x0 $y0 $x1 $y1]
    }
  }
  close $free_out
  close $avoid_out
  error "the B1 route left [llength $new] corner-spacing markers"
}

# the fill step's outputs, so that the stock final report and GDS steps follow
write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
file copy -force [file join $::env(ECO_BASE) 6_final.sdc] [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
file copy -force [file join $::env(ECO_BASE) 6_final.sdc] [file join $::env(RESULTS_DIR) 6_final.sdc]
close $report
