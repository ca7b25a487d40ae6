# CONSTANT PARTITION OUTPUTS
# At NODES = 32 a node number has five bits, and wgs_resv drives its port rcmd_node[5] from a tie
# cell through a BUFx2. The top's SDC holds that pin at 0 by case analysis, so no check of the
# flow times its net and no repair buffers it: on the global route of grt-38 the bare wire from
# u_resv's south edge to the four banks read 501 to 1,042 ps of slew at the banks' pins, against
# the 320 ps limit. Each pin named in WGS_CONSTANT_PINS therefore gets, for each of its loads, a
# chain of buffers (WGS_CONSTANT_BUF) along the straight line to the load, one every
# WGS_CONSTANT_SPACING um, 3 um below the lower pin, which is the south band under the partition
# row. It runs before placement repair, detailed placement legalizes the buffers, and no later
# repair touches a net that case analysis holds constant.
proc wgs_pin_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    utl::error FLW 1101 "constant nets: [wgs_iterm_name $iterm] has no pin shape"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

proc wgs_iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The pin that the new buffer's output drives now: the input of the buffer just inserted.
proc wgs_buffer_input { block load_name } {
  set net [[$block findITerm $load_name] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      foreach input [[$iterm getInst] getITerms] {
        if { [$input isInputSignal] } {
          return $input
        }
      }
    }
  }
  utl::error FLW 1102 "constant nets: no buffer found in front of $load_name"
}

proc wgs_buffer_constant_pin { pin_name spacing cell } {
  set block [ord::get_db_block]
  set driver [$block findITerm $pin_name]
  if { $driver == "NULL" } {
    utl::error FLW 1103 "constant nets: no pin $pin_name"
  }
  set net [$driver getNet]
  if { $net == "NULL" } {
    utl::error FLW 1104 "constant nets: $pin_name drives no net"
  }
  if { [llength [$net getBTerms]] != 0 } {
    utl::error FLW 1105 "constant nets: [$net getName] reaches a port of the top"
  }
  lassign [wgs_pin_xy $driver] dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if { $iterm != $driver } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 0 } {
    utl::error FLW 1106 "constant nets: $pin_name drives no load"
  }
  set base [string map {/ _ [ _ ] _} $pin_name]
  set total 0
  set index 0
  foreach load $loads {
    set load_name [wgs_iterm_name $load]
    lassign [wgs_pin_xy $load] lx ly
    set distance [expr { abs($lx - $dx) + abs($ly - $dy) }]
    set count [expr { max(1, int(ceil($distance / $spacing))) }]
    set y [expr { min($dy, $ly) - 3.0 }]
    set current $load_name
    for { set k [expr { $count - 1 }] } { $k >= 0 } { incr k -1 } {
      set x [expr { $dx + ($lx - $dx) * $k / double($count) }]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $current] \
        -location [list [format %.3f $x] [format %.3f $y]] \
        -buffer_name ${base}_${index}_$k -net_name ${base}_net_${index}_$k
      set current [wgs_iterm_name [wgs_buffer_input $block $current]]
    }
    utl::info FLW 1107 [format "constant nets: %s to %s, %.1f um, %d buffers" $pin_name \
      $load_name $distance $count]
    incr total $count
    incr index
  }
  # Every load now hangs from a chain whose first buffer stands at the pin.
  if { [llength [$net getITerms]] != [llength $loads] + 1 } {
    utl::error FLW 1108 "constant nets: [$net getName] has [llength [$net getITerms]] pins after buffering"
  }
  utl::info FLW 1109 "constant nets: $pin_name buffered to [llength $loads] loads with $total $cell"
}

if { [info exists ::env(WGS_CONSTANT_PINS)] && $::env(WGS_CONSTANT_PINS) ne "" } {
  foreach pin $::env(WGS_CONSTANT_PINS) {
    wgs_buffer_constant_pin $pin $::env(WGS_CONSTANT_SPACING) $::env(WGS_CONSTANT_BUF)
  }
}
