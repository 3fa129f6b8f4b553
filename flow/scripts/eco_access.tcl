# a mend of the ECO's route (flow.mk eco_mend) starts from the routed database with its access points found
# afresh (flow/scripts/access_points.tcl), written as the partial database that the resumed route reads.
# ECO_ACCESS_VIA_DEF=1 takes a database whose access points grew past what a session can destroy one by
# one (the classifier's fifth round of layout_13: 4.8 GB written; destroying them grew the session past
# 39 GB) through DEF instead: its placement, wiring and rules are written as DEF with its guides and
# don't-touch flags beside it, and a session of its own reads them into a new database, which thereby holds
# no access point, and runs pin access on it
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/access_points.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_common.tcl
set partial_db [file join $::env(RESULTS_DIR) 6_0_eco_partial.odb]
if { [info exists ::env(ECO_ACCESS_VIA_DEF)] && $::env(ECO_ACCESS_VIA_DEF) == 1 } {
  read_db [file join $::env(RESULTS_DIR) 6_0_eco_routed.odb]
  set block [ord::get_db_block]
  set def [file join $work mend.def]
  write_def $def
  set side [file join $work mend_side.tcl]
  set out [open $side w]
  set guides 0
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net isDoNotTouch] } {
      puts $out [list [list net $name] dont_touch]
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      puts $out [list [list net $name] guide [[$guide getLayer] getName] [expr { $via == "NULL" ? "" : [$via getName] }] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
      incr guides
    }
  }
  foreach inst [$block getInsts] {
    if { [$inst isDoNotTouch] } {
      puts $out [list [list inst [$inst getName]] dont_touch]
    }
  }
  close $out
  set nets [llength [$block getNets]]
  set insts [llength [$block getInsts]]
  set script [file join $work mend_read.tcl]
  set out [open $script w]
  puts $out [list set_thread_count $::env(NUM_CORES)]
  foreach lef [concat [list $::env(TECH_LEF) $::env(SC_LEF)] [expr { [info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {} }]] {
    puts $out [list read_lef $lef]
  }
  puts $out [list read_def $def]
  puts $out [list source [file join $::env(PROJECT_DIR) flow scripts access_points.tcl]]
  puts $out [list set side $side]
  puts $out {set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set guides 0
set in [open $side]
while { [gets $in line] >= 0 } {
  lassign $line owner what layer via x0 y0 x1 y1 congested term jumper
  lassign $owner kind name
  if { $kind == "net" } {
    set object [$block findNet $name]
  } else {
    set object [$block findInst $name]
  }
  if { $object == "NULL" } {
    error "$kind $name of the side file is not in the DEF"
  }
  if { $what == "dont_touch" } {
    $object setDoNotTouch 1
    continue
  }
  set via_layer [expr { $via == "" ? "NULL" : [$tech findLayer $via] }]
  set guide [odb::dbGuide_create $object [$tech findLayer $layer] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
  $guide setIsConnectedToTerm $term
  $guide setIsJumper $jumper
  incr guides
}
close $in
puts "MEND nets [llength [$block getNets]] insts [llength [$block getInsts]] guides $guides"
puts "MEND [fresh_pin_access $block]"}
  puts $out [list write_db $partial_db]
  close $out
  file delete $partial_db
  set log [file join $work mend_read.log]
  exec $::env(OPENROAD_EXE) -no_init -exit $script > $log 2>@1
  set in [open $log]
  set text [read $in]
  close $in
  if { ![regexp {MEND nets ([0-9]+) insts ([0-9]+) guides ([0-9]+)} $text -> new_nets new_insts new_guides]
       || ![regexp {MEND (access points:[^\n]*)} $text -> access] || ![file exists $partial_db] } {
    utl::error FLW 885 "the DEF session wrote no database (see $log)"
  }
  if { $new_nets != $nets || $new_insts != $insts || $new_guides != $guides } {
    utl::error FLW 885 "the DEF session read $new_nets nets, $new_insts cells and $new_guides guides against\
 $nets, $insts and $guides"
  }
  set report [open [file join $::env(REPORTS_DIR) 6_0_eco.rpt] a]
  note "mend through DEF: $nets nets, $insts cells, $guides guides; $access"
  close $report
  exit
}
load_design 6_0_eco_routed.odb $::env(ECO_FROM)/6_final.sdc
set block [ord::get_db_block]
set report [open [file join $::env(REPORTS_DIR) 6_0_eco.rpt] a]
note "mend: [fresh_pin_access $block]"
close $report
write_db $partial_db
exit
