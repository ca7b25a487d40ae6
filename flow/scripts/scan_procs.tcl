# CHAIN ORDER
# Each half of the block is cut into 5 um columns and walked from the middle outward, down one
# column and up the next, so that a chain starts beside the scan pins at the north centre.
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

# Rewire scan_out[k] from its tie cell to the last flop. A port buffer in between is kept.
proc connect_scan_out { name net } {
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
    set old_net $port_net
    set bterm [[ord::get_db_block] findBTerm $name]
    $bterm disconnect
    $bterm connect $net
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
