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

# The partitions' routed databases of layout_4 predate the flow's rule that gives only clock trunks and
# branches the double-spacing rule (flow/scripts/post_cts.tcl), so their leaf nets still carry it. Wires
# that earlier ECO sessions routed beside them at the default spacing count as Metal Spacing markers in the
# router alone: the classifier's second round met 2,519 markers after a pass, 2,434 of them Metal Spacing on
# M3 to M6, the layers of the rule, against 45 in a standalone drt::check_drc of the same database. Leaf nets
# get the default rule here, as the flow now gives them
set cleared 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [$net getNonDefaultRule] == "NULL" } { continue }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && ([$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]) } {
      $net setNonDefaultRule NULL
      incr cleared
      break
    }
  }
}
note "clock leaf nets given the default rule: $cleared"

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

# The nets of the markers that the previous attempt's check found (release.txt, written by fail_attempt)
# are routed afresh too: the router had reported none there, so giving it the same wiring again changes
# nothing (the classifier's second round: 0 router markers, then 5 new corner-spacing markers in the check)
set release [file join $work release.txt]
set clocks_free [dict create]
if { $resume && [file exists $release] } {
  set in [open $release]
  set names [split [string trim [read $in]] \n]
  close $in
  foreach name $names {
    # a name from sign-off's report has its brackets bare, where the database escapes those of a
    # hierarchical name (the slice's first mend, layout_14, left every marker of such a net in place)
    set net [$block findNet $name]
    if { $net == "NULL" } {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if { $net == "NULL" } {
      utl::error FLW 891 "net $name of the previous attempt's markers is not in the database"
    }
    set name [$net getName]
    if { [$net getWire] == "NULL" } {
      continue
    }
    # a clock net keeps its wires and is left out of the hold below, so that the router judges its corner
    # spacing and may mend it at the marker, while the signal net of the marker gives way
    # With ECO_MEND_CLOCKS=1 such a clock net is routed afresh as well, for a marker that a mend leaves in
    # place with the clock net kept
    if { [$net getSigType] == "CLOCK" } {
      dict set clocks_free $name 1
      if { [info exists ::env(ECO_MEND_CLOCKS)] && $::env(ECO_MEND_CLOCKS) == 1 } {
        odb::dbWire_destroy [$net getWire]
      }
      continue
    }
    odb::dbWire_destroy [$net getWire]
  }
  note "nets of the previous attempt's markers routed afresh: [expr { [llength $names] - [dict size $clocks_free] }],\
 clock nets among them kept: [dict size $clocks_free]"
  file rename -force $release [file join $work release_done.txt]
}

# A net that the edit left with one pin or none (the classifier's third round: a clock buffer whose sinks
# all went to new buffers) keeps its old guides, and the router then stops on its pin (DRT-0222), so
# such nets lose their guides and wires
set bare 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } { continue }
  if { [llength [$net getGuides]] == 0 && [$net getWire] == "NULL" } { continue }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr bare
}
note "nets of one pin or none cleared of guides and wires: $bare"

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
# Nets that the global route is not to touch in a step are set aside as special nets, their guides kept
proc set_aside { block names } {
  set aside {}
  foreach name $names {
    set net [$block findNet $name]
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    $net setSpecial
    lappend aside [list $net $guides]
  }
  return $aside
}
proc restore_aside { aside } {
  foreach item $aside {
    lassign $item net guides
    $net clearSpecial
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1 congested term jumper
      set restored [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $restored setIsConnectedToTerm $term
      $restored setIsJumper $jumper
    }
  }
}
proc net_span { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
                 - [tcl::mathfunc::min {*}$ys] }]
}

# At the top, the first round's global route took the nets of buffers that it had moved back beside their
# wires onto M2 and M3, where the base route had them on M5 and M6: net8726, from a buffer in the channel
# above the classifier to one below it, ran 95 um on M3 and 90 um on M2 round the classifier's west edge,
# and its load's slew read 0.622 ns at SS against 0.32 (84 slew misses at sign-off, most of them such
# buffers). With ECO_LONG_NET_UM set, nets whose pins span more than that many um are routed first on
# ECO_LONG_NET_LAYERS, with the short ones set aside, and the short ones then on every layer with the long
# ones set aside
if { [llength $unrouted] > 0 } {
  set held [eco::hold_wires $block $unrouted]
  source $::env(FASTROUTE_TCL)
  set long {}
  set short $unrouted
  if { [info exists ::env(ECO_LONG_NET_UM)] && $::env(ECO_LONG_NET_UM) > 0 } {
    set limit [expr { $::env(ECO_LONG_NET_UM) * [$block getDbUnitsPerMicron] }]
    set short {}
    foreach name $unrouted {
      if { [net_span [$block findNet $name]] > $limit } {
        lappend long $name
      } else {
        lappend short $name
      }
    }
  }
  if { [llength $long] > 0 } {
    note "nets over $::env(ECO_LONG_NET_UM) um routed first on $::env(ECO_LONG_NET_LAYERS): [llength $long]"
    set aside [set_aside $block $short]
    set_routing_layers -signal $::env(ECO_LONG_NET_LAYERS)
    global_route -allow_congestion
    restore_aside $aside
    if { [info exists ::env(ECO_GRT_ONLY)] } {
      foreach name [lrange $long 0 11] {
        set layers {}
        set xs {}
        foreach guide [[$block findNet $name] getGuides] {
          lappend layers [[$guide getLayer] getName]
          lappend xs [[$guide getBox] xMin] [[$guide getBox] xMax]
        }
        note "guides of $name: [lsort -unique $layers], x [tcl::mathfunc::min {*}$xs] to [tcl::mathfunc::max {*}$xs]"
      }
    }
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  if { [llength $short] > 0 } {
    set aside [set_aside $block $long]
    global_route -allow_congestion
    restore_aside $aside
  }
  eco::release_wires $held
  if { [info exists ::env(ECO_GRT_ONLY)] } {
    exit
  }
  foreach name $unrouted {
    if { [llength [[$block findNet $name] getGuides]] == 0 } {
      utl::error FLW 889 "net $name got no guides"
    }
  }
}

# The marker-driven steps ripped up clock trunks beside the new cells and routed them again through M2
# and M3: on the classifier's second round, 16 clock nets got at least half as many M2 and M3 segments
# again (the root net clk 9 to 87), and a capture branch of lane 1 came 40 ps later at FF, which turned
# the edit session's +12.0 ps of hold into -11.6 ps at sign-off. Clock nets that keep their wires are
# therefore held as fixed special wiring through the detailed route and get them back afterwards, so
# that the clock tree stays as the edit session timed it. The router judges no corner spacing against
# special wiring, so the check session looks for it, and a clock net of its markers is left free in the
# next attempt (above). The route takes the access points that the edit session
# found (-no_pin_access): with its own, the router stopped as it wrote them back, on the held nets' pins
# (DRT-0300)
# A mend (flow.mk eco_mend, ECO_HOLD_CLOCKS=0) holds none: it routes a few nets afresh, and each of the
# slice's mends in layout_14 that held the clock nets left one or two new corner-spacing markers between a
# rerouted net and a held clock net, which the router had not judged
set held_clocks {}
if { ![info exists ::env(ECO_HOLD_CLOCKS)] || $::env(ECO_HOLD_CLOCKS) != 0 } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getSigType] == "CLOCK" && [$net getWire] != "NULL"
         && ![dict exists $clocks_free [$net getName]] } {
      lappend held_clocks [eco::hold_net $net {}]
    }
  }
}
note "clock nets held as built: [llength $held_clocks]"

# In its incremental mode the router's first three passes route only nets without wires, and each still
# sweeps the whole die (33 to 35 minutes on the partitions), so a resumed route or one with few new nets
# spends most of an hour on passes that change nothing: the classifier's resume read 2,519 markers after
# its first and second pass alike, with the same wire length. The route is therefore run a step at a time
# (-single_step_dr): one step in the incremental mode routes the nets without wires and finds the markers,
# and then the router's own schedule of marker-driven passes follows (its rows 3 on, with the costs of
# its strategy table, shape cost 8 and marker cost 32), leaving out the rows that rip up every net in
# the worker's box, until no marker is left or ECO_ROUTE_ITERATIONS steps have run. A marker-driven step
# visits only the boxes with markers. The router writes no database between steps, so a route stopped
# from outside resumes from the previous attempt's database
set drc [file join $::env(REPORTS_DIR) 6_0_eco_drc.rpt]
set here [pwd]
cd $work
# size, offset, maze iterations, DRC cost, marker cost, fixed-shape cost, marker decay, rip-up mode
# (0 marker, 2 near marker) of the router's rows 3 to 64 that do not rip up every net
set schedule {
  {7 0 8 8 32 16 0.95 0} {7 -1 8 8 32 16 0.95 0} {7 -2 8 8 32 16 0.95 0} {7 -3 8 8 32 16 0.95 0}
  {7 -4 8 8 32 16 0.95 0} {7 -5 8 8 32 16 0.95 0} {7 -6 8 8 32 16 0.95 0}
  {7 0 8 16 32 24 0.95 0} {7 -1 8 16 32 24 0.95 0} {7 -2 8 16 32 24 0.95 0} {7 -3 8 16 32 24 0.95 0}
  {7 -4 8 16 32 24 0.95 0} {7 -5 8 16 32 32 0.95 0} {7 -6 8 16 32 32 0.95 0}
  {7 0 8 32 32 32 0.95 0} {7 -1 8 32 32 32 0.95 0} {7 -2 8 32 32 80 0.95 0} {7 -3 8 32 32 80 0.95 0}
  {7 -4 8 32 32 80 0.95 0} {7 -5 8 8 32 80 0.95 2} {7 -6 8 32 32 80 0.95 0}
  {7 0 8 64 64 80 0.95 0} {7 -1 8 64 64 80 0.95 0} {7 -2 8 64 64 80 0.95 0} {7 -3 8 64 64 80 0.95 0}
  {7 -4 8 8 32 400 0.95 2} {7 -5 8 64 64 400 0.95 0} {7 -6 8 64 64 400 0.95 0}
  {7 0 8 128 128 400 0.95 0} {7 -1 8 128 128 400 0.95 0} {7 -2 8 128 128 400 0.95 0}
  {7 -3 8 8 32 400 0.95 2} {7 -4 8 128 128 400 0.95 0} {7 -5 8 128 128 400 0.95 0}
  {7 -6 8 128 128 800 0.99 0}
  {7 0 16 128 128 800 0.99 0} {7 -1 16 128 128 800 0.99 0} {7 -2 16 8 32 800 0.99 2}
  {7 -3 16 128 128 800 0.99 0} {7 -4 16 128 128 800 0.99 0} {7 -5 16 128 128 800 0.99 0}
  {7 -6 16 128 128 800 0.99 0}
}
set status [catch {
  detailed_route -output_drc $drc -output_maze [file join $::env(RESULTS_DIR) eco_maze.log] -verbose 1 \
    -single_step_dr -no_pin_access
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  note "incremental step: [drt::detailed_route_num_drvs] markers"
  set step 0
  foreach row $schedule {
    if { [drt::detailed_route_num_drvs] == 0 || $step >= $::env(ECO_ROUTE_ITERATIONS) } {
      break
    }
    drt::step_dr {*}$row 0
    incr step
    note "step $step ([lindex $row 1], rip-up mode [lindex $row 7]): [drt::detailed_route_num_drvs] markers"
  }
  set violations [drt::detailed_route_num_drvs]
  drt::step_end
} message]
cd $here

eco::release_wires $held_clocks

# The router can stop on an unchanged net's pin that it finds no access point for (DRT-1231, twice on the
# slice in its third pass, at g_bank[6].u_bank.e2_row[0]$_DFF_P_/D). The next attempt takes that net's
# wires away and routes it afresh, from the database of the last finished pass, which the router has
# written into the session's database too
if { $status } {
  set in [open [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]]
  set text [read $in]
  close $in
  # a pin that no guide reaches (DRT-0222: the classifier's third round, at a clock buffer's output whose
  # net kept its wires) is handled alike
  if { ![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $text -> inst_name pin_name]
       && ![regexp {DRT-0222\] Pin (\S+)/([^/\s]+) is not visited by any guide} $text -> inst_name pin_name] } {
    error $message
  }
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  set out [open $afresh a]
  puts $out [$net getName]
  close $out
  fail_attempt "violation type: DRT-1231\n\tsrcs: net:[$net getName]" 1 "pin without access point"
}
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
