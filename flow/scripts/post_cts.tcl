# memories back on the register tree
# each memory gets a copy of the leaf buffer nearest its clock pins, driven from that leaf's own input, so
# that it is clocked with the registers of that leaf
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set output [$inst findITerm Y]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    continue
  }
  # a buffer that feeds a clock gate sits a gated subtree above the registers, so only one that clocks a
  # register counts as a leaf
  foreach load [[$output getNet] getITerms] {
    set master [[$load getInst] getMaster]
    if { [$load isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]] } {
      lappend leaves $inst
      break
    }
  }
}

set memories [dict create]
foreach entry $::memory_clock_pins {
  lassign $entry iterm net_name
  dict lappend memories [[$iterm getInst] getName] $entry
}

set count 0
dict for {memory entries} $memories {
  lassign [lindex $entries 0] first_pin net_name
  set root [$block findNet $net_name]
  set pin_box [$first_pin getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]

  # the nearest leaf under the memory's own clock net
  set best "NULL"
  set best_distance 0
  foreach leaf $leaves {
    set driver $leaf
    set reached 0
    for { set depth 0 } { $depth < 32 } { incr depth } {
      set input_net [[$driver findITerm A] getNet]
      if { $input_net == $root } {
        set reached 1
        break
      }
      set source [$input_net getFirstOutput]
      # the tree builder may put delay buffers between the root and the registers' tree
      set source_name [expr { $source == "NULL" ? "" : [[$source getInst] getName] }]
      if { ![string match clkbuf_* $source_name] && ![string match delaybuf_* $source_name] } {
        break
      }
      set driver [$source getInst]
    }
    if { !$reached } {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 851 "no register leaf under $net_name for $memory"
  }

  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_memory_$count]
  set net [odb::dbNet_create $block clknet_memory_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  $buffer setLocation [expr { int($pin_x) }] [expr { int($pin_y) }]
  $buffer setPlacementStatus PLACED
  incr count
}
global_connect
puts "memories hung on the register tree: $count"

# the top's own latency plan
if { [info exists ::env(CLOCK_PLAN_TCL)] } {
  source $::env(CLOCK_PLAN_TCL)
}

# the port budgets count from the mean clock arrival, which exists only once the tree is built
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# scan hops between gated and free branches of the tree need hold buffers, more than the default share allows
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose

# clock trunks and branches take double spacing from M3 up, which keeps signal wires off them. Double width
# as well left thousands of rect-only and spacing markers after the first detailed-routing pass (27,976 in
# the slice against 18,464 without it), so the width stays at the default. Leaf nets keep the default rule:
# with it the slice's first pass left 24,112 markers, mostly on M2 and M3, and the classifier's last marker
# stood between a leaf and an SRAM's obstruction for nine passes
create_ndr -name clock_spacing -spacing {M3:M7 *2}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] != "CLOCK" } { continue }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && ([$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]) } {
      set leaf 1
      break
    }
  }
  if { !$leaf } { assign_ndr -ndr clock_spacing -net [$net getName] }
}
