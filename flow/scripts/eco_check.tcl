# closure ECO, check session: the routed result of eco_route.tcl is checked for corner spacing, then filled,
# extracted and written as the fill step's outputs for the stock final report
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_common.tcl
# constraints are read once the extraction is loaded, as in the edit session (eco_repair.tcl)
close [open [file join $::env(RESULTS_DIR) 6_0_eco_none.sdc] w]
load_design 6_0_eco_routed.odb 6_0_eco_none.sdc
set block [ord::get_db_block]
set report [open [file join $::env(REPORTS_DIR) 6_0_eco.rpt] a]

# ECO_CORNER_CHECK=0 leaves the check out, for a level where it cannot run: on the slice, the standalone
# drt::check_drc of the whole die grew past 40 GB on 2 threads as well as on 8 (layout_8). The report then
# says so, and sign-off's routing check is the only judge of that database's corner spacing
if { [info exists ::env(ECO_CORNER_CHECK)] && $::env(ECO_CORNER_CHECK) == 0 } {
  note "corner-spacing check left out (ECO_CORNER_CHECK=0); sign-off's routing check judges this database"
} else {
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
  set found [corner_markers [file join $::env(RESULTS_DIR) 6_0_eco_routed.odb] corner_check]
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
}

# A database taken through DEF (flow/scripts/eco_access.tcl) has lost its global connection rules, and
# global_connect then ties nothing: the classifier's first mend in layout_14 left 65,816 filler supply
# pins open. Such a database gets the base route's rules, which the power grid's script made for the level
set rules [$block getGlobalConnects]
if { [llength $rules] == 0 } {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db [file normalize [file join $::env(RESULTS_DIR) .. base 6_final.odb]]
  foreach rule [[[$base_db getChip] getBlock] getGlobalConnects] {
    set net [$block findNet [[$rule getNet] getName]]
    set region [$rule getRegion]
    if { $net == "NULL" || $region != "NULL" } {
      utl::error FLW 892 "the base route's global connection rule for [[$rule getNet] getName] cannot be copied"
    }
    odb::dbGlobalConnect_create $net NULL [$rule getInstPattern] [$rule getPinPattern]
  }
  odb::dbDatabase_destroy $base_db
  note "global connection rules copied from the base route: [llength [$block getGlobalConnects]]"
}
if { [llength [$block getGlobalConnects]] == 0 } {
  utl::error FLW 892 "no global connection rule in the database"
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
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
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
