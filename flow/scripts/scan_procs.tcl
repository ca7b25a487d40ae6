# CHAIN ORDER
# The flops are cut into 5 um columns and walked column by column toward the side named by
# outward, down one column and up the next. The stitch scripts reverse a walk where the chain
# must end at its start.
proc column_order { flops outward column_width } {
  set columns [dict create]
  foreach flop $flops {
    lassign [[lindex $flop 0] getLocation] x y
    dict lappend columns [expr { int($x / $column_width) }] [list [lindex $flop 0] $y]
  }
  set keys [lsort -integer [dict keys $columns]]
  if { $outward == "west" } {
    set keys [lreverse $keys]
  }
  set order {}
  set down 1
  foreach key $keys {
    set column [lsort -real -index 1 [dict get $columns $key]]
    if { $down } {
      set column [lreverse $column]
    }
    foreach entry $column {
      lappend order [lindex $entry 0]
    }
    set down [expr { !$down }]
  }
  return $order
}

# NETS
proc net_of_port { name } {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

proc driven_net { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# The net behind an input port's buffer. The flow buffers the ports that have loads when
# global placement starts; scan_in has none until it is stitched, and cells that our hooks add
# later must not hang on the port wire either. Where the port has no buffer, one is added beside
# it and every load moves behind it.
proc buffered_input_net { name } {
  set block [ord::get_db_block]
  set port_net [net_of_port $name]
  set loads [$port_net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      return [[$inst findITerm Y] getNet]
    }
  }
  set base [string map {[ _ ] _} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] \
    ${base}port_buffer]
  set net [odb::dbNet_create $block ${base}buffered]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  return $net
}

# Rewire scan_out[k] from its tie cell to the last flop. A port buffer in between is kept; where
# there is none (the flow buffers ports while the output is still tied), one is added beside the
# port, so that the flop drives no port wire of its own.
proc connect_scan_out { name net } {
  set block [ord::get_db_block]
  set port_net [net_of_port $name]
  set driver "NULL"
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver != "NULL" && [string match BUF* [[$driver getMaster] getName]] } {
    set input [$driver findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    if { $driver != "NULL" } {
      foreach iterm [$driver getITerms] {
        if { [$iterm isOutputSignal] } {
          $iterm disconnect
        }
      }
    }
    set old_net "NULL"
    set buffer_name [string map {[ _ ] _} $name]port_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] $buffer_name]
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]) }]
    set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight]) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    if { $driver != "NULL" && [string match TIE* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
    }
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    return
  }
  set sinks 0
  foreach iterm [$old_net getITerms] {
    if { [$iterm isInputSignal] } {
      incr sinks
    }
  }
  if { $sinks == 0 && [llength [$old_net getBTerms]] == 0 } {
    foreach iterm [$old_net getITerms] {
      if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $old_net
  }
}
