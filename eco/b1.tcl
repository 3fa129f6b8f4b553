source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] cones.tcl]
source [file join [file dirname [info script]] spares.tcl]

set base $::env(ECO_BASE)
set work [file join $::env(OBJECTS_DIR) eco]
file mkdir $work
set report [open [file join $::env(REPORTS_DIR) eco_b1.rpt] w]
proc note { text } {
  puts $::report $text
  flush $::report
  utl::info FLW 870 $text
}

# A0's routed database
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $base 6_final.odb]
read_sdc [file join $base 6_final.sdc]
set block [ord::get_db_block]

# A0's parasitics at the slow corner, for the slack at each patch's sink
set spef [file join $base 6_final.spef]
if { [file exists $spef] } {
  read_spef {*}[expr { [info exists ::env(CORNERS)] ? [list -corner [lindex $::env(CORNERS) 0]] : {} }] $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set dbu [$block getDbUnitsPerMicron]
note "A0 database: [file join $base 6_final.odb]"
note "B1 netlist: $::env(ECO_NETLIST)"

# both netlists as combinational models, registers cut
eco::read_functions $::env(LIB_FILES)
eco::write_netlist $block [file join $work a0.net]
set ::env(ECO_NETLIST_OUT) [file join $work b1.net]
exec openroad -no_splash -no_init -exit [file join [file dirname [info script]] b1_netlist.tcl] \
  > [file join $work b1_netlist.log] 2>@1
expr { srand(1) }
eco::load a0 [file join $work a0.net]
eco::load b1 [file join $work b1.net]
eco::simulate a0
eco::simulate b1
set paired [eco::pair_unnamed a0 b1 [file join $work b1.net]]
lassign [eco::compare a0 b1] differ new gone
if { $paired > 0 } {
  note "unnamed flops paired by their next state: $paired"
}
note "endpoints: [array size ::eco::b1::ep] in B1, [llength $differ] changed, [llength $new] new, [llength $gone] only in A0"

# every register whose next state B1's RTL changes must differ in B1's netlist, or the patch would leave part of
# B1 out and still prove equal to that netlist (one synthesized from an older eco/b1, say)
set differing {}
foreach key [concat $differ $new] {
  regsub {^[A-Za-z]+:} $key "" name
  regsub {\[[0-9]+\]$} [string map {\\ ""} $name] "" name
  dict set differing $name 1
}
foreach name $expected_changes {
  if { ![dict exists $differing $name] } {
    error "B1's netlist leaves $name as A0 has it, although B1's RTL changes it"
  }
}
note "changed registers expected by B1's RTL: [join $expected_changes {, }]"

# A0's unused spare flops are the only registers that B1 may lack
foreach key $gone {
  if { ![regexp {^[A-Z]+:spare_[0-9]+_SDFHx1_[A-Z]+_[0-9]+$} $key] } {
    error "B1 lacks the A0 endpoint $key"
  }
}

# each new register takes a spare flop near the cells that it feeds, already on a clock leaf and a chain.
# Spares within 1 um of a spot listed in avoid.txt (written by hand after a routing failure; eco/b1_layout.sh
# clears it) are left out
set pool [eco::spare_pool $block]
set avoid_file [file join $work avoid.txt]
if { [file exists $avoid_file] } {
  set in [open $avoid_file]
  set spots [split [string trim [read $in]] \n]
  close $in
  dict for {name item} $pool {
    lassign $item kind vt x y
    foreach spot $spots {
      lassign $spot x0 y0 x1 y1
      if { $x / double($dbu) > $x0 - 1.0 && $x / double($dbu) < $x1 + 1.0 &&
           $y / double($dbu) > $y0 - 1.0 && $y / double($dbu) < $y1 + 1.0 } {
        dict unset pool $name
        note "spare $name left out, near a routing failure at ($x0, $y0)"
        break
      }
    }
  }
}
set registers {}
foreach key $new {
  if { ![regexp {^D:(.*)$} $key -> register] } {
    error "B1 has a new endpoint that is no flop input: $key"
  }
  lappend registers $register
}
if { [lsort $registers] != [lsort $expected_registers] } {
  error "B1's new registers are {$registers}, where {$expected_registers} were expected"
}
foreach register $registers {
  set reach [eco::register_reach a0 b1 $register]
  if { [llength $reach] == 0 } {
    error "new register $register reaches no A0 cell"
  }
  set points {}
  foreach inst $reach {
    lappend points [eco::inst_position $block $inst]
  }
  set flop [eco::take_spare $block pool SDFHx1 [eco::mean $points]]
  set ::eco::alias(a0,$flop) $register
  lassign [eco::inst_position $block $flop] x y
  note [format "new register %s: spare %s at (%.2f, %.2f) um, near %s" $register $flop \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] [join $reach {, }]]
}
if { [llength $registers] > 0 } {
  eco::load a0 [file join $work a0.net]
  eco::simulate a0
  lassign [eco::compare a0 b1] differ new gone
}

# the patches, each a few spare gates driving one A0 pin, proved on the edited netlist before the database is
# touched. Random signatures can miss a rare term (an address decode, say) and so take an A0 net for a B1
# one: ABC's counterexample then goes into the signatures and the patches are found again
set liberty [eco::spare_liberty [lsearch -all -inline $::env(LIB_FILES) *_RVT_*] \
  [lrange $::eco::kinds 0 end-1] [file join $work spares.lib]]
set proved 0
for { set round 1 } { $round <= 8 && !$proved } { incr round } {
  eco::load a0 [file join $work a0.net]
  eco::simulate a0
  eco::simulate b1
  lassign [eco::compare a0 b1] differ new gone
  eco::index a0
  if { [info exists unchanged_when] } {
    # single pins first, tables only; what they leave is forced at several nets at once, and anything left
    # after that takes a cone of its own
    set left {}
    set patches [eco::rectify a0 b1 $differ 12 120 left]
    if { [llength $left] > 0 } {
      set quiet [eco::field_mask a0 {*}$unchanged_when]
      set multi [eco::rectify_multi a0 b1 $left $quiet $unchanged_when]
      if { $multi != "" } {
        lappend patches $multi
        set left [lmap key $left { expr { $key in [dict get $multi covers] ? [continue] : $key } }]
        note "round $round: [llength [dict get $multi targets]] nets forced together for [llength [dict get $multi covers]] endpoints"
      }
      if { [llength $left] > 0 } {
        lappend patches {*}[eco::rectify a0 b1 $left]
      }
    }
  } else {
    set patches [eco::rectify a0 b1 $differ]
  }
  set mapped [eco::map_patches a0 b1 $patches $work $liberty]
  set gates 0
  foreach result $mapped {
    incr gates [llength [lindex $result 0]]
  }
  if { $gates > $largest_patch } {
    error "the patches need $gates spare gates, more than the $largest_patch that this change may take"
  }
  set free $pool
  set choices [eco::choose_spares $block free $patches $mapped]
  set edits [eco::edits $block $patches $mapped $choices]
  eco::edit_netlist [file join $work a0.net] [file join $work a0_edited.net] $edits
  eco::load a0 [file join $work a0_edited.net]
  eco::simulate a0
  lassign [eco::compare a0 b1] differ new gone
  if { [llength $differ] > 0 || [llength $new] > 0 } {
    error "the edited A0 still differs from B1 by simulation: [lrange [concat $differ $new] 0 9]"
  }
  lassign [eco::prove a0 b1 $work] count failed pattern
  if { [llength $failed] == 0 } {
    set proved 1
  } elseif { [llength $pattern] == 0 } {
    error "ABC finds the edited A0 unequal to B1 on $failed, with no counterexample"
  } else {
    note "round $round: ABC finds the patch unequal to B1 on $failed, and its counterexample joins the signatures"
    eco::inject $pattern $round
  }
}
if { !$proved } {
  error "no patch proved equal to B1 in [expr { $round - 1 }] rounds"
}
note "edited A0 equals B1 on all $count endpoints (ABC cec, round [expr { $round - 1 }])"

foreach patch $patches result $mapped chosen $choices plan $::eco::plans {
  set slack [dict get $plan slack]
  if { [dict get $patch mode] == "multi" } {
    note "patch of [llength [dict get $patch targets]] nets forced together, for [llength [dict get $patch covers]] endpoints"
    foreach target [dict get $patch targets] signal [lindex $result 1] {
      set function [expr { [dict get $target mode] == "table" ? "table over [join [dict get $target inputs] {, }]" :
        "B1's cone of [dict get $target partner]" }]
      note [format "  %s at %d loads, %s, from %s, A0 slack %.1f ps" [dict get $target net] \
        [llength [dict get $target loads]] $function $signal [dict get $slack $signal]]
    }
  } else {
    lassign [dict get $patch sink] sink_inst sink_pin
    set master [expr { $sink_inst == "port" ? "port" : [[[$block findInst $sink_inst] getMaster] getName] }]
    note [format "patch at %s/%s (%s), %s, for %d endpoints, A0 slack %.1f ps" $sink_inst $sink_pin $master \
      [dict get $patch mode] [llength [dict get $patch covers]] [dict get $slack [lindex $result 1]]]
  }
  foreach cell [lindex $result 0] spare $chosen {
    lassign [eco::inst_position $block $spare] x y
    set timed [expr { [dict exists [dict get $plan tight] [lindex $cell 2]] ? ", chosen for slack" : "" }]
    note [format "  %s at (%.2f, %.2f) um: %s%s" $spare [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] \
      $cell $timed]
  }
}

# the same edits on the database, read back and checked once more
set touched [eco::apply $block $edits]

# a net left with one pin (an A0 gate whose only load moved to a patch, or a tie whose spares are all taken)
# is taken off that pin and removed, since the router stops on a pin that no guide reaches
set dead {}
foreach name $touched {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 && [llength [$net getBTerms]] == 0 } {
    set cells {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend cells [$inst getName]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch $held
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    lappend dead {*}$cells
    note "net $name removed with its last pin, on [join $cells {, }]"
  }
}
set touched [lmap name $touched { expr { [$block findNet $name] == "NULL" ? [continue] : $name } }]

eco::write_netlist $block [file join $work a0_eco.net]
eco::load a0 [file join $work a0_eco.net]
eco::simulate a0
lassign [eco::compare a0 b1] differ new gone
if { [llength $differ] > 0 || [llength $new] > 0 } {
  error "the edited database differs from B1 by simulation: [lrange [concat $differ $new] 0 9]"
}
lassign [eco::prove a0 b1 $work] count failed
if { [llength $failed] > 0 } {
  error "ABC finds the edited database unequal to B1 on $failed"
}

# the changed cells, as the sign-off configuration's [frozen] except names them. A cell whose output was
# left open is no change there
set changed {}
foreach patch $patches chosen $choices {
  lappend changed {*}$chosen
  if { [dict get $patch mode] == "multi" } {
    foreach target [dict get $patch targets] {
      foreach load [dict get $target loads] {
        lappend changed [lindex $load 0]
      }
    }
    continue
  }
  lassign [dict get $patch sink] sink_inst sink_pin
  if { $sink_inst != "port" } {
    lappend changed $sink_inst
  }
}
set quoted {}
foreach name [lsort -unique $changed] {
  lappend quoted "\"[string map {\\ {}} $name]\""
}
note "frozen except = \[[join $quoted {, }]\]"

# only the touched nets are routed again, in a session of its own (flow/scripts/eco_route.tcl), since the router keeps
# the design that pin access read. Access points are found here first: a spare's pins that A0 left open
# have none in the database. They are found afresh for the whole die (flow/scripts/access_points.tcl)
source [file join [file dirname [info script]] .. flow scripts access_points.tcl]
note [fresh_pin_access $block]
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
note "nets rerouted: [llength $touched] ($destroyed had wires): [join $touched {, }]"
write_db [file join $work 5_eco_edited.odb]
set out [open [file join $work touched.txt] w]
puts $out [join $touched \n]
close $out
close $report
