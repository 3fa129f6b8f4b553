# closure ECO, route session: the nets that the edit session changed get new guides from a global route,
# and the detailed router works on the whole database in its own incremental mode. Every
# other net keeps its wires and guides as regular routing, so that the router judges every rule against
# them and may rip one up beside a marker. The result is written as 6_0_eco_routed.odb for eco_check.tcl,
# and a failed attempt leaves its routing for the next one
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/eco/spares.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_common.tcl
set resume [file exists $partial]
load_design [expr { $resume ? "6_0_eco_partial.odb" : "6_0_eco_edited.odb" }] $::env(ECO_FROM)/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open [file join $::env(REPORTS_DIR) 6_0_eco.rpt] a]

# nets at whose pins an earlier attempt's router stopped (below) are routed afresh; the edit session
# clears the list
set afresh [file join $work afresh.txt]
if { [file exists $afresh] } {
  set in [open $afresh]
  foreach name [split [string trim [read $in]] \n] {
    set wire [[$block findNet $name] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  close $in
}

# Held as special wiring for the whole route in earlier versions, the unchanged nets hid corner spacing from
# the router (377 markers on the classifier) and could not give way at a marker, so attempts stalled at a
# few dozen. They are now held only through global routing, which thereby gives guides to the unrouted
# nets alone (the incremental global route found no dirty net in a session of its own, and the edit
# session's new nets had no guides), and get their wires and guides back before the detailed route
set unrouted {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend unrouted [$net getName]
  }
}
note "route attempt ([expr { $resume ? "from the previous attempt" : "from the edit session" }]):\
 [llength $unrouted] unrouted nets"
if { [llength $unrouted] > 0 } {
  set held [eco::hold_wires $block $unrouted]
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
  eco::release_wires $held
  foreach name $unrouted {
    if { [llength [[$block findNet $name] getGuides]] == 0 } {
      utl::error FLW 889 "net $name got no guides"
    }
  }
}

# pin access runs again for the new and resized cells
# The router writes its database after every pass (drt_iterN.odb in the work folder), since a pass takes
# up to 40 minutes here: a route stopped midway resumes from the last one, copied to 6_0_eco_partial.odb
set drc [file join $::env(REPORTS_DIR) 6_0_eco_drc.rpt]
set here [pwd]
cd $work
set_debug_level DRT snapshot 1
set status [catch { detailed_route -output_drc $drc -output_maze [file join $::env(RESULTS_DIR) eco_maze.log] \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 } message]
cd $here

# The router can stop on an unchanged net's pin that it finds no access point for (DRT-1231, twice on the
# slice in its third pass, at g_bank[6].u_bank.e2_row[0]$_DFF_P_/D). The next attempt takes that net's
# wires away and routes it afresh, from the database of the last finished pass, which the router has
# written into the session's database too
if { $status } {
  set in [open [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]]
  set text [read $in]
  close $in
  if { ![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $text -> inst_name pin_name] } {
    error $message
  }
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  set out [open $afresh a]
  puts $out [$net getName]
  close $out
  fail_attempt "violation type: DRT-1231\n\tsrcs: net:[$net getName]" 1 "pin without access point"
}
set violations [detailed_route_num_drvs]
note "detailed route violations: $violations"
close $report
write_db [file join $::env(RESULTS_DIR) 6_0_eco_routed.odb]

# a net without guides is skipped by the router without a marker, so every net is looked at
set report [open [file join $::env(REPORTS_DIR) 6_0_eco.rpt] a]
set left {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend left "violation type: Unrouted\n\tsrcs: net:[$net getName]"
  }
}
if { [llength $left] > 0 } {
  note "nets left unrouted: [llength $left]"
  fail_attempt [join $left \n] [llength $left] "unrouted nets"
}
if { $violations > 0 } {
  set in [open $drc]
  set text [read $in]
  close $in
  fail_attempt $text $violations violations
}

# the routed result is checked and finished by eco_check.tcl in a session of its own, so that the check's
# router does not share this session's memory
exit
