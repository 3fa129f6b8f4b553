# closure ECO, route session: the nets that the edit session changed are routed with every other net held as
# fixed wiring, and the result is written as 6_0_eco_routed.odb for eco_check.tcl. A failed attempt leaves
# its routing and markers for the next one
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/eco/spares.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_common.tcl
set resume [file exists $partial]
load_design [expr { $resume ? "6_0_eco_partial.odb" : "6_0_eco_edited.odb" }] $::env(ECO_FROM)/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open [file join $::env(REPORTS_DIR) 6_0_eco.rpt] a]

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

if { $violations > 0 } {
  set in [open $drc]
  set text [read $in]
  close $in
  fail_attempt $text $violations violations
}

foreach name $touched {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
    utl::error FLW 884 "net $name was left unrouted"
  }
}

# the routed result, checked and finished by eco_check.tcl in a session of its own, so that the check's
# router does not share this session's memory
close $report
write_db [file join $::env(RESULTS_DIR) 6_0_eco_routed.odb]
exit
