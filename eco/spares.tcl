namespace eval eco {
  variable kinds {NAND2x1 NOR2x1 INVx1 AOI21x1 AO22x1 SDFHx1}
  # a faster spare is taken over a nearer one only within these distances (um)
  variable vt_penalty {L 0.0 R 1.0 SL 2.0}
  # Two spare gates and their wires cost up to about 100 ps at SS (B1 on the slice: 47 and 34 ps in an INVx1
  # and an AOI21x1 17 um apart, where A0 had 63.8 ps at the sink). Cells that feed a sink with less A0 slack
  # than tight_slack (ps) take SLVT first and sit where the chain's wire is shortest
  variable tight_slack 150.0
  variable tight_penalty {SL 0.0 L 1.0 R 2.0}
  variable slacks {}
}

# free spares: {kind vt x y} by instance, their inputs still on a spare tie net and their outputs open
proc eco::spare_pool { block } {
  variable kinds
  set pool {}
  foreach inst [$block getInsts] {
    if { ![regexp {^spare_([0-9]+)_([A-Za-z0-9]+)_([A-Z]+)_([0-9]+)$} [$inst getName] -> square kind vt k] } {
      continue
    }
    if { $kind ni $kinds } {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      set pin [$mterm getName]
      set net [$iterm getNet]
      if { [$mterm getIoType] == "OUTPUT" } {
        if { $kind != "SDFHx1" && $net != "NULL" } {
          set free 0
        }
      } elseif { $pin ni {CLK SE SI} && ($net == "NULL" || ![string match spare_low_* [$net getName]]) } {
        set free 0
      }
    }
    if { $free } {
      set box [$inst getBBox]
      dict set pool [$inst getName] [list $kind $vt [expr { ([$box xMin] + [$box xMax]) / 2 }] \
        [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return $pool
}

proc eco::inst_position { block name } {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# where a net is driven: its driving cell, or its port
proc eco::driver_position { block name } {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "no net $name"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [inst_position $block [[$iterm getInst] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  error "net $name has no driver"
}

proc eco::mean { points } {
  set x 0
  set y 0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  set count [llength $points]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# the nearest free spare of a kind, faster thresholds first within their penalty; taken from the pool
proc eco::take_spare { block poolname kind point { penalty {} } } {
  variable vt_penalty
  upvar $poolname pool
  if { $penalty == {} } {
    set penalty $vt_penalty
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign $point x y
  set best ""
  set best_cost 0
  dict for {name item} $pool {
    lassign $item spare_kind vt sx sy
    if { $spare_kind != $kind } {
      continue
    }
    set cost [expr { (abs($sx - $x) + abs($sy - $y)) / double($dbu) + [dict get $penalty $vt] }]
    if { $best == "" || $cost < $best_cost } {
      set best $name
      set best_cost $cost
    }
  }
  if { $best == "" } {
    error "no free spare $kind left"
  }
  dict unset pool $best
  return $best
}

# A0's setup slack (ps) at a sink pin, or at an output port; a pin that no path reaches has plenty
proc eco::sink_slack { inst pin } {
  variable slacks
  set key $inst/$pin
  if { [dict exists $slacks $key] } {
    return [dict get $slacks $key]
  }
  if { $inst == "port" } {
    set object [get_ports -quiet [string map {\\ {}} $pin]]
  } else {
    set object [sta::find_pin $key]
    if { $object == "NULL" || $object == "" } {
      set object [get_pins -quiet [string map {\\ {}} $key]]
    }
  }
  set slack 1e9
  if { $object != "NULL" && $object != "" } {
    set value [get_property $object slack_max]
    if { [string is double -strict $value] && abs($value) < 1e6 } {
      set slack $value
    }
  }
  dict set slacks $key $slack
  return $slack
}

proc eco::median { values } {
  set values [lsort -real $values]
  set count [llength $values]
  set half [expr { $count / 2 }]
  if { $count % 2 } {
    return [lindex $values $half]
  }
  return [expr { ([lindex $values [expr { $half - 1 }]] + [lindex $values $half]) / 2.0 }]
}

# positions for a patch's cells that shorten its wires: each unplaced cell goes to the median of the
# drivers of its A0 inputs, its sink's loads and the cells it drives or reads, placed or not
proc eco::refine { cells fixed links placed } {
  set position {}
  foreach cell $cells {
    set name [lindex $cell 2]
    if { [dict exists $placed $name] } {
      dict set position $name [dict get $placed $name]
    } elseif { [llength [dict get $fixed $name]] > 0 } {
      dict set position $name [mean [dict get $fixed $name]]
    }
  }
  foreach cell $cells {
    set name [lindex $cell 2]
    if { ![dict exists $position $name] } {
      set near {}
      foreach other [dict get $links $name] {
        if { [dict exists $position $other] } {
          lappend near [dict get $position $other]
        }
      }
      dict set position $name [expr { [llength $near] ? [mean $near] : {0 0} }]
    }
  }
  for { set pass 0 } { $pass < 20 } { incr pass } {
    foreach cell $cells {
      set name [lindex $cell 2]
      if { [dict exists $placed $name] } {
        continue
      }
      set points [dict get $fixed $name]
      foreach other [dict get $links $name] {
        lappend points [dict get $position $other]
      }
      dict set position $name [list [median [lmap point $points { lindex $point 0 }]] \
        [median [lmap point $points { lindex $point 1 }]]]
    }
  }
  return $position
}

# a spare for each mapped cell. Cells that feed a sink with little A0 slack are chosen first, fastest
# threshold first and where the chain's wire is shortest; the others go near the cells that drive and read
# them, the cell that drives the sink at the sink
proc eco::choose_spares { block poolname patches mapped } {
  variable tight_slack
  variable tight_penalty
  upvar $poolname pool
  set plans {}
  foreach patch $patches result $mapped {
    lassign $result cells output
    # a patch of several outputs: each output cell at the loads that it takes over
    set at {}
    set loads {}
    set slack {}
    if { [dict get $patch mode] == "multi" } {
      set points {}
      foreach target [dict get $patch targets] signal $output {
        set near {}
        set worst 1e9
        foreach load [dict get $target loads] {
          lappend near [inst_position $block [lindex $load 0]]
          set worst [expr { min($worst, [sink_slack {*}$load]) }]
        }
        lappend points {*}$near
        dict set at $signal [mean $near]
        dict lappend loads $signal {*}$near
        dict set slack $signal [expr { [dict exists $slack $signal] ? min([dict get $slack $signal], $worst) : $worst }]
      }
    } else {
      lassign [dict get $patch sink] sink_inst sink_pin
      set sink_point [expr { $sink_inst == "port" ? [driver_position $block $sink_pin] : [inst_position $block $sink_inst] }]
      set points [list $sink_point]
      dict set at $output $sink_point
      dict set loads $output [list $sink_point]
      dict set slack $output [sink_slack $sink_inst $sink_pin]
    }
    foreach cell $cells {
      foreach {pin signal} [lindex $cell 1] {
        if { [string match net:* $signal] } {
          lappend points [driver_position $block [string range $signal 4 end]]
        }
      }
    }
    set centre [mean $points]

    # the cells behind each sink with little slack
    set names [lmap cell $cells { lindex $cell 2 }]
    set tight {}
    dict for {signal value} $slack {
      if { $value < $tight_slack } {
        lappend tight $signal
      }
    }
    set tight_cells {}
    while { [llength $tight] > 0 } {
      set signal [lindex $tight 0]
      set tight [lrange $tight 1 end]
      set index [lsearch -exact $names $signal]
      if { $index < 0 || [dict exists $tight_cells $signal] } {
        continue
      }
      dict set tight_cells $signal 1
      foreach {pin input} [lindex $cells $index 1] {
        lappend tight $input
      }
    }

    # what each cell is joined to: A0 drivers and sink loads stay where they are
    set fixed {}
    set links {}
    foreach cell $cells {
      set name [lindex $cell 2]
      dict set fixed $name {}
      dict set links $name {}
    }
    foreach cell $cells {
      lassign $cell kind pins name
      foreach {pin signal} $pins {
        if { [string match net:* $signal] } {
          dict lappend fixed $name [driver_position $block [string range $signal 4 end]]
        } elseif { $signal in $names } {
          dict lappend links $name $signal
          dict lappend links $signal $name
        }
      }
      if { [dict exists $loads $name] } {
        dict lappend fixed $name {*}[dict get $loads $name]
      }
    }
    lappend plans [dict create cells $cells at $at centre $centre tight $tight_cells fixed $fixed links $links \
      slack $slack]
  }
  set ::eco::plans $plans

  # the cells on paths with little slack first, so that faster spares near them are still free
  set placed_by {}
  set chosen_by {}
  foreach plan $plans {
    set placed {}
    set chosen {}
    set cells [dict get $plan cells]
    foreach cell $cells {
      lassign $cell kind pins name
      if { ![dict exists [dict get $plan tight] $name] } {
        lappend chosen ""
        continue
      }
      set position [refine $cells [dict get $plan fixed] [dict get $plan links] $placed]
      set spare [take_spare $block pool $kind [dict get $position $name] $tight_penalty]
      dict set placed $name [inst_position $block $spare]
      lappend chosen $spare
    }
    lappend placed_by $placed
    lappend chosen_by $chosen
  }

  set choices {}
  foreach plan $plans placed $placed_by chosen $chosen_by {
    set centre [dict get $plan centre]
    set at [dict get $plan at]
    set cells [dict get $plan cells]
    set index -1
    foreach cell $cells {
      incr index
      lassign $cell kind pins name
      if { [lindex $chosen $index] != "" } {
        continue
      }
      set near {}
      foreach {pin signal} $pins {
        if { [string match net:* $signal] } {
          lappend near [driver_position $block [string range $signal 4 end]]
        } elseif { [dict exists $placed $signal] } {
          lappend near [dict get $placed $signal]
        } else {
          lappend near $centre
        }
      }
      # the cell that drives the sink sits at the sink, since the logic it joins there is A0's deeper cone
      if { [dict exists $at $name] } {
        set near [list [dict get $at $name]]
      }
      foreach other $cells {
        if { $name in [lindex $other 1] } {
          lappend near $centre
        }
      }
      set spare [take_spare $block pool $kind [mean $near]]
      dict set placed $name [inst_position $block $spare]
      lset chosen $index $spare
    }
    lappend choices $chosen
  }
  return $choices
}

# the connections that the patches make, as {instance pin net}: spares' pins and each patch's sink (a port
# as {port NAME net}). New nets are named eco_b1_N
proc eco::edits { block patches mapped choices } {
  set serial 0
  set edits {}
  foreach patch $patches result $mapped chosen $choices {
    lassign $result cells output
    set wires {}
    set signals {}
    foreach cell $cells {
      lappend signals {*}[dict values [lindex $cell 1]] [lindex $cell 2]
    }
    foreach signal [concat $signals $output] {
      if { [string match net:* $signal] || [dict exists $wires $signal] } {
        continue
      }
      if { [string match const:* $signal] } {
        error "a constant in a patch: $patch"
      }
      while { [$block findNet eco_b1_$serial] != "NULL" } {
        incr serial
      }
      dict set wires $signal eco_b1_$serial
      incr serial
    }
    foreach cell $cells spare $chosen {
      lassign $cell kind pins name
      foreach {pin signal} $pins {
        lappend edits [list $spare $pin [expr { [string match net:* $signal] ?
          [eco::port_buffered $block [string range $signal 4 end]] : [dict get $wires $signal] }]]
      }
      lappend edits [list $spare Y [expr { [string match net:* $name] ? [string range $name 4 end] :
        [dict get $wires $name] }]]
    }
    if { [dict get $patch mode] == "multi" } {
      foreach target [dict get $patch targets] signal $output {
        foreach load [dict get $target loads] {
          lassign $load sink_inst sink_pin
          lappend edits [list $sink_inst $sink_pin [expr { [string match net:* $signal] ? [string range $signal 4 end] :
            [dict get $wires $signal] }]]
        }
      }
      continue
    }
    lassign [dict get $patch sink] sink_inst sink_pin
    lappend edits [list $sink_inst $sink_pin [expr { [string match net:* $output] ? [string range $output 4 end] :
      [dict get $wires $output] }]]
  }
  return $edits
}

# A spare that reads an input port's own net would meet the port with no buffer between (sign-off's
# port_buffers, on the classifier's B1 patch at cfg_addr[2] to [4] and cfg_valid) and take a path that is
# shorter than A0's: three spare gates from cfg_addr[3] into cfg_rdata[0] missed hold at FF by 17.8 ps. It
# reads the net at the end of the longest chain of buffers and delay cells behind the port instead (the
# port's input buffer and any hold buffers after it), which carries the same value
proc eco::port_buffered { block name } {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net getSigType] == "CLOCK" } {
    return $name
  }
  set from_port 0
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set from_port 1
    }
  }
  if { !$from_port } {
    return $name
  }
  set best $net
  set best_depth 0
  set queue [list [list $net 0]]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] here depth
    set queue [lrange $queue 1 end]
    if { $depth > $best_depth } {
      set best $here
      set best_depth $depth
    }
    foreach iterm [$here getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        continue
      }
      set output [$inst findITerm Y]
      if { $output != "NULL" && [$output getNet] != "NULL" } {
        lappend queue [list [$output getNet] [expr { $depth + 1 }]]
      }
    }
  }
  return [$best getName]
}

# the edits on a netlist file
proc eco::edit_netlist { input output edits } {
  foreach edit $edits {
    lassign $edit inst pin net
    dict set change $inst $pin $net
  }
  set in [open $input]
  set out [open $output w]
  while { [gets $in line] >= 0 } {
    set kind [lindex $line 0]
    if { $kind == "I" && [dict exists $change [lindex $line 1]] } {
      set pins [dict get $change [lindex $line 1]]
      set connections {}
      foreach {pin direction net} [lindex $line 4] {
        if { [dict exists $pins $pin] } {
          set net [dict get $pins $pin]
        }
        lappend connections $pin $direction $net
      }
      lset line 4 $connections
    } elseif { $kind == "P" && [dict exists $change port] && [dict exists [dict get $change port] [lindex $line 1]] } {
      lset line 3 [dict get $change port [lindex $line 1]]
    }
    puts $out $line
  }
  close $in
  close $out
}

# the edits on the database; the nets whose pins changed are returned
proc eco::apply { block edits } {
  set touched {}
  foreach edit $edits {
    lassign $edit name pin net_name
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block $net_name]
    }
    lappend touched $net_name
    if { $name == "port" } {
      set bterm [$block findBTerm $pin]
      lappend touched [[$bterm getNet] getName]
      $bterm connect $net
      continue
    }
    set inst [$block findInst $name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if { $old != "NULL" } {
      lappend touched [$old getName]
      $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $held
  }
  return [lsort -unique $touched]
}

# every other net's routing stands in as special wiring, which the router takes as fixed, and its own wire is
# set aside. The router otherwise reworks the whole block from its first pass (40 minutes and 16 GB on the slice)
# A wire's patches (the router's rectangles that meet a layer's minimum area) are no part of its paths, so
# they are read from the block's DEF, written to the file def and removed: net name -> list of
# {layer xMin yMin xMax yMax} in database units
proc eco::wire_patches { block def } {
  write_def $def
  set in [open $def]
  set patches [dict create]
  set in_nets 0
  set name ""
  set count 0
  while { [gets $in line] >= 0 } {
    if { !$in_nets } {
      if { [regexp {^UNITS DISTANCE MICRONS ([0-9]+) ;} $line -> units] && $units != [$block getDbUnitsPerMicron] } {
        error "the DEF's units ($units) are not the database's"
      }
      set in_nets [string match "NETS *" $line]
      continue
    }
    if { [string match "END NETS*" $line] } {
      break
    }
    if { [regexp {^\s*- (\S+)} $line -> def_name] } {
      set name $def_name
    }
    if { [string first RECT $line] < 0 } {
      continue
    }
    if { ![regexp {(\S+)(?: TAPER)? \( (-?[0-9]+) (-?[0-9]+) \) RECT \( (-?[0-9]+) (-?[0-9]+) (-?[0-9]+) (-?[0-9]+) \)} $line -> \
           layer x y dx0 dy0 dx1 dy1] } {
      error "unparsed patch in the DEF: $line"
    }
    set net [$block findNet $name]
    if { $net == "NULL" } {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if { $net == "NULL" } {
      error "the DEF's net $name is not in the database"
    }
    if { [[[$block getDb] getTech] findLayer $layer] == "NULL" } {
      error "the DEF's patch is on no layer of the technology: $line"
    }
    dict lappend patches [$net getName] [list $layer [expr { $x + $dx0 }] [expr { $y + $dy0 }] [expr { $x + $dx1 }] \
      [expr { $y + $dy1 }]]
    incr count
  }
  close $in
  file delete $def
  utl::info FLW 885 "wire patches read: $count on [dict size $patches] nets"
  return $patches
}

# every other net's wires (with its patches, when given) become fixed special wiring for the router
proc eco::hold_wires { block touched { patches {} } } {
  set skip [dict create]
  foreach name $touched {
    dict set skip $name 1
  }
  set held {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $skip [$net getName]] || [$net getWire] == "NULL" } {
      continue
    }
    lappend held [eco::hold_net $net [expr { [dict exists $patches [$net getName]] ? [dict get $patches [$net getName]] : {} }]]
  }
  return $held
}

proc eco::hold_net { net patches } {
  set tech [[[$net getBlock] getDb] getTech]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $item] } {
      set shape [odb::dbWirePathShape_shape_get $item]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  foreach patch $patches {
    lassign $patch layer x0 y0 x1 y1
    odb::dbSBox_create $special [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
  }
  # the router reads every net's guides and stops on those of a special net, so they are set aside too
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  $net clearGuides
  $wire detach
  $net setSpecial
  return [list $net $wire $guides]
}

proc eco::release_wires { held } {
  foreach item $held {
    lassign $item net wire guides
    odb::dbNet_destroySWires $net
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1 congested term jumper
      set restored [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $restored setIsConnectedToTerm $term
      $restored setIsJumper $jumper
    }
  }
}

# every routed net's wire by net name, as {signature shapes}: the signature is the wire's sorted opcodes and
# data, which also change where the router only rewrote a net in its own words (paths in another order, a
# stub or a patch added: 33 nets of B1's first slice route, with three of the corner-spacing markers that
# sign-off found), and the shapes are its paths' sorted shapes ({layer x0 y0 x1 y1} joined by colons, vias
# as V:name:x:y)
proc eco::wire_shapes { block } {
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  set shapes {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    set codes {}
    set count [$wire count]
    for { set index 0 } { $index < $count } { incr index } {
      lappend codes "[$wire getOpcode $index]:[$wire getData $index]"
    }
    set list {}
    $iterator begin $wire
    while { [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $item] } {
        set shape [odb::dbWirePathShape_shape_get $item]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          lappend list "V:[$via getName]:$x:$y"
        } else {
          lappend list "[[$shape getTechLayer] getName]:[$shape xMin]:[$shape yMin]:[$shape xMax]:[$shape yMax]"
        }
      }
    }
    dict set shapes [$net getName] [list [join [lsort $codes] " "] [lsort -unique $list]]
  }
  return $shapes
}
