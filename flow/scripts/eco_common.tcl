# shared by the ECO stage's route and check sessions
set work [file join $::env(OBJECTS_DIR) eco]
file mkdir $work
set partial [file join $::env(RESULTS_DIR) 6_0_eco_partial.odb]
proc note { text } {
  puts $::report $text
  flush $::report
  utl::info FLW 882 $text
}

# a failed attempt leaves its routing, the nets named in its markers and their boxes for the next one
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
  close [open [file join $::work attempt_failed] w]
  utl::error FLW 883 "the ECO route left $count $what"
}

# The router judges no corner spacing against special wiring, which earlier versions of the route session
# held the unchanged nets as: on the classifier, sign-off's routing check found 377 corner-spacing markers
# between new and held wires after a route with none reported. Each result is still checked afresh in a
# session of its own. A bare drt::check_drc also reports a few markers at its own tiles' edges (17 corner-spacing ones on
# the classifier's base route, which sign-off passes), so only markers that the base route lacks count (a
# later round's starting database carries the earlier rounds' wires), and an attempt with any hands them to
# the next one
proc corner_markers { db name } {
  set check [file join $::work $name.rpt]
  set script [file join $::work $name.tcl]
  set die [$::block getDieArea]
  set out [open $script w]
  puts $out [list read_db $db]
  # A standalone check of the slice on 8 threads grew to 37.6 GB and was ended by the kernel (layout_8), so
  # it runs on ECO_CHECK_THREADS
  puts $out [list set_thread_count $::env(ECO_CHECK_THREADS)]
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
