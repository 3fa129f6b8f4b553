# closure ECO, route session: the nets that the edit session changed are routed with every other net held as
# fixed wiring, then fill, the final extraction and the fill step's outputs for the stock final report. A
# failed attempt leaves its routing and markers for the next one
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/eco/spares.tcl
set work [file join $::env(OBJECTS_DIR) eco]
set partial [file join $::env(RESULTS_DIR) 6_0_eco_partial.odb]
set resume [file exists $partial]
load_design [expr { $resume ? "6_0_eco_partial.odb" : "6_0_eco_edited.odb" }] $::env(ECO_FROM)/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open [file join $::env(REPORTS_DIR) 6_0_eco.rpt] a]
proc note { text } {
  puts $::report $text
  flush $::report
  utl::info FLW 882 $text
}

# the first attempt routes the nets that the edit session changed; a later one starts from the previous
# attempt's routing and takes only the nets at its markers
set touched {}
if { !$resume } {
  set in [open [file join $work touched.txt]]
  set touched [split [string trim [read $in]] \n]
  close $in
}

set tile 5000
set boxes [dict create]
proc add_area { x0 y0 x1 y1 layers } {
  for { set x [expr { $x0 / $::tile }] } { $x <= $x1 / $::tile } { incr x } {
    for { set y [expr { $y0 / $::tile }] } { $y <= $y1 / $::tile } { incr y } {
      dict lappend ::boxes "$x,$y" [list $x0 $y0 $x1 $y1 $layers]
    }
  }
}

# a held wire over a new or moved cell's pins stops its net, so nets with a wire on M1 to M3 over such a
# cell are routed too
if { !$resume } {
  set in [open [file join $work moved.txt]]
  foreach name [split [string trim [read $in]] \n] {
    set inst [$block findInst $name]
    if { $inst != "NULL" } {
      set box [$inst getBBox]
      add_area [expr { [$box xMin] - 100 }] [expr { [$box yMin] - 100 }] [expr { [$box xMax] + 100 }] \
        [expr { [$box yMax] + 100 }] {M1 M2 M3}
    }
  }
  close $in
}

# after a failed attempt: the nets that its markers name, and every wire within 1 um of a marker
set named {}
if { [file exists [file join $work markers.txt]] } {
  set in [open [file join $work markers.txt]]
  foreach box [split [string trim [read $in]] \n] {
    lassign $box x0 y0 x1 y1
    add_area [expr { $x0 - 1000 }] [expr { $y0 - 1000 }] [expr { $x1 + 1000 }] [expr { $y1 + 1000 }] {M1 M2 M3 M4 M5 M6 M7}
  }
  close $in
  set in [open [file join $work release.txt]]
  set named [split [string trim [read $in]] \n]
  close $in
}

set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
set released {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" || [$net getName] in $touched } {
    continue
  }
  set hit [expr { [$net getName] in $named }]
  $iterator begin [$net getWire]
  while { !$hit && [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $item] } {
      set shape [odb::dbWirePathShape_shape_get $item]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      for { set x [expr { [$shape xMin] / $tile }] } { !$hit && $x <= [$shape xMax] / $tile } { incr x } {
        for { set y [expr { [$shape yMin] / $tile }] } { !$hit && $y <= [$shape yMax] / $tile } { incr y } {
          if { ![dict exists $boxes "$x,$y"] } {
            continue
          }
          foreach area [dict get $boxes "$x,$y"] {
            if { $layer in [lindex $area 4] && [$shape xMin] < [lindex $area 2] && [$shape xMax] > [lindex $area 0] \
                 && [$shape yMin] < [lindex $area 3] && [$shape yMax] > [lindex $area 1] } {
              set hit 1
              break
            }
          }
        }
      }
      if { $hit } {
        break
      }
    }
  }
  if { $hit } {
    lappend released [$net getName]
  }
}
foreach name $released {
  odb::dbWire_destroy [[$block findNet $name] getWire]
  lappend touched $name
}
note "route attempt ([expr { $resume ? "from the previous attempt" : "from the edit session" }]):\
 [llength $touched] nets, [llength $released] of them released around new cells or markers"

set held [eco::hold_wires $block $touched [eco::wire_patches $block [file join $work patches.def]]]
note "nets held as fixed wiring: [llength $held]"
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
set drc [file join $::env(REPORTS_DIR) 6_0_eco_drc.rpt]
detailed_route -output_drc $drc -output_maze [file join $::env(RESULTS_DIR) eco_maze.log] \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 -no_pin_access
set violations [detailed_route_num_drvs]
eco::release_wires $held
note "detailed route violations: $violations"

# a failed attempt leaves its routing, the nets named in the markers and the markers' boxes for the next one
proc fail_attempt { text count what } {
  set out [open [file join $::work release.txt] w]
  foreach name [lsort -unique [lmap {- name} [regexp -all -inline {net:([^ \n]+)} $text] { set name }]] {
    if { $name ni {VDD VSS} } {
      puts $out $name
    }
  }
  close $out
  set out [open [file join $::work markers.txt] w]
  set dbu [$::block getDbUnitsPerMicron]
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
    puts $out [lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * $dbu) } }]
  }
  close $out
  close $::report
  write_db $::partial
  utl::error FLW 883 "the ECO route left $count $what"
}

if { $violations > 0 } {
  set in [open $drc]
  set text [read $in]
  close $in
  fail_attempt $text $violations violations
}

# The router reads held wiring as special nets and judges no corner spacing against it: on the classifier
# sign-off's routing check found 377 corner-spacing markers between new and held wires after a route with
# none reported. The result is therefore checked afresh, every net a regular one again, in a session of its
# own. A bare drt::check_drc also reports a few markers at its own tiles' edges (17 corner-spacing ones on
# the classifier's base route, which sign-off passes), so only markers that the base route lacks count (a
# later round's starting database carries the earlier rounds' wires), and an attempt with any hands them to
# the next one
proc corner_markers { db name } {
  set check [file join $::work $name.rpt]
  set script [file join $::work $name.tcl]
  set die [$::block getDieArea]
  set out [open $script w]
  puts $out [list read_db $db]
  puts $out [list set_thread_count $::env(NUM_CORES)]
  puts $out [list drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $check \
    -marker_name eco]
  close $out
  file delete $check
  exec $::env(OPENROAD_EXE) -no_init -exit $script > [file join $::work $name.log] 2>@1
  if { ![file exists $check] } {
    utl::error FLW 887 "the check $name wrote no report"
  }
  set in [open $check]
  set text [read $in]
  close $in
  set blocks [regexp -all -inline {violation type: [^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*bbox[^\n]*} $text]
  if { [llength $blocks] != [regexp -all {violation type:} $text] } {
    utl::error FLW 888 "unparsed markers in $check"
  }
  set corners [dict create]
  foreach item $blocks {
    if { [string match "violation type: Corner Spacing*" $item] && [regexp {bbox = [^\n]*} $item box] } {
      dict set corners $box $item
    }
  }
  return $corners
}
set from_markers [file join $work corner_from.txt]
if { ![file exists $from_markers] } {
  set from [corner_markers [file normalize [file join $::env(RESULTS_DIR) .. base 6_final.odb]] corner_from]
  set out [open $from_markers w]
  puts $out [join [dict keys $from] \n]
  close $out
}
set in [open $from_markers]
set known [split [string trim [read $in]] \n]
close $in
set copy [file join $work routed.odb]
write_db $copy
set found [corner_markers $copy corner_check]
file delete $copy
set corners {}
dict for {box item} $found {
  if { $box ni $known } {
    lappend corners $item
  }
}
note "corner-spacing check: [llength $corners] new markers ([dict size $found] in all, [llength $known] in the base route)"
if { [llength $corners] > 0 } {
  fail_attempt [join $corners \n] [llength $corners] "corner-spacing markers"
}
foreach name $touched {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
    utl::error FLW 884 "net $name was left unrouted"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
# written before the extraction, which drops the wires' patches
write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]

# the result on its own extraction, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $work 6_0_eco_after.spef]
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
foreach corner $::env(CORNERS) {
  set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
  set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
  note [format "after %s: setup %.1f ps, hold %.1f ps" $corner [expr { $setup * 1e12 }] [expr { $hold * 1e12 }]]
}
note "after: slew violations [sta::max_slew_violation_count]"
close $report

# the constraints stay the base route's; 6_final.sdc is what a later round and the views read
set sdc [file normalize [file join $::env(RESULTS_DIR) $::env(ECO_FROM) 6_final.sdc]]
foreach name {6_1_fill.sdc 6_final.sdc} {
  if { [file normalize [file join $::env(RESULTS_DIR) $name]] != $sdc } {
    file copy -force $sdc [file join $::env(RESULTS_DIR) $name]
  }
}
exit
