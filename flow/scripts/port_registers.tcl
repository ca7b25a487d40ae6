# PORT REGISTERS
# A register that a data input reaches, or that drives a data output, is moved beside its pins
# after global placement, with the cells between them, and detailed placement legalizes it
# there. The placer puts such a register at the centre of its loads: the bank's lane_data[51]
# sat 73 um from its wr_data pins, behind 200 ps of wire, and was the worst path at global
# and detailed route (grt-25, route-22). The port budget leaves about 378 ps for the pin stub
# and the register, so the stub must be short, and the register's own loads have a cycle.
# A port that reaches more than a few registers (a reset, an enable) is left where it is.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set inset [expr { 4 * $row_height }]
set fanout_limit 4
set skip {clk rst_n scan_en test_mode scan_in* scan_out*}

proc skipped { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } { return 1 }
  }
  return 0
}

# Database names escape the brackets of flattened registers, so cells go by their database name.
# The top instance, which a cone that starts at a port holds, has none.
proc db_name { cell } {
  set inst [sta::sta_to_db_inst $cell]
  return [expr { $inst eq "NULL" ? "" : [$inst getName] }]
}

proc register_of { pin } {
  set cell [get_cells -of_objects $pin]
  if { [llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]] } {
    return $cell
  }
  return ""
}

proc is_register { cell } {
  return [expr { [llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]] > 0 }]
}

# PINS AND REGISTERS
# targets: register -> {ports}, between: register -> {cells on the way}
set targets [dict create]
set between [dict create]
set far_pin [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] != "SIGNAL" || [skipped $name $skip] } { continue }
  set port [get_ports $name]
  if { [$bterm getIoType] == "INPUT" } {
    set ends [get_fanout -from $port -endpoints_only -flat]
    if { [llength $ends] > $fanout_limit } { continue }
    set cone [get_fanout -from $port -flat -only_cells]
    foreach end $ends {
      set register [register_of $end]
      if { $register eq "" } { continue }
      dict lappend targets [db_name $register] $name
      dict set far_pin [db_name $register] [get_pins -of_objects $register -filter "direction == output"]
      foreach cell [get_fanin -to $end -flat -only_cells] {
        if { [db_name $cell] ne "" && ![is_register $cell] && [lsearch -exact $cone $cell] >= 0 } {
          dict lappend between [db_name $register] [db_name $cell]
        }
      }
    }
  } elseif { [$bterm getIoType] == "OUTPUT" } {
    set starts [get_fanin -to $port -startpoints_only -flat]
    set cone [get_fanin -to $port -flat -only_cells]
    foreach start $starts {
      set register [register_of $start]
      if { $register eq "" } { continue }
      set q [get_pins -of_objects $register -filter "direction == output"]
      if { [llength [get_fanout -from $q -endpoints_only -flat]] > $fanout_limit } { continue }
      dict lappend targets [db_name $register] $name
      dict set far_pin [db_name $register] [get_pins "[get_full_name $register]/D"]
      foreach cell [get_fanout -from $q -flat -only_cells] {
        if { [db_name $cell] ne "" && ![is_register $cell] && [lsearch -exact $cone $cell] >= 0 } {
          dict lappend between [db_name $register] [db_name $cell]
        }
      }
    }
  }
}

# MOVES
# Each register goes to the mean of its pins along the edge. Along one edge the registers are
# taken in order and dealt over a few rows (or columns) inside the core, so that detailed
# placement has little to spread. The cells between go with their register.
proc snap { value step } {
  return [expr { int(round($value / double($step))) * $step }]
}

# A register stays at its loads when the paths that it launches (an input's) or ends (an
# output's) have too little slack for the trip: in place-30 the moved lane_node registers
# start the write buffer's allocation logic, which then crossed the lower SRAM row and read
# -142 ps at global route. WGS_PORT_MOVE_COST is the delay allowed a um of move (ps).
set move_cost $::env(WGS_PORT_MOVE_COST)
set move_margin 50.0
set held_registers 0
set lanes [dict create]
dict for {register ports} $targets {
  set sides {}
  set along 0.0
  set ports [lsort -unique $ports]
  foreach name $ports {
    set box [[$block findBTerm $name] getBBox]
    if { [$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax] } {
      lappend sides [expr { [$box yMin] <= [$die yMin] ? "south" : "north" }]
      set along [expr { $along + ([$box xMin] + [$box xMax]) / 2.0 }]
    } else {
      lappend sides [expr { [$box xMin] <= [$die xMin] ? "west" : "east" }]
      set along [expr { $along + ([$box yMin] + [$box yMax]) / 2.0 }]
    }
  }
  set sides [lsort -unique $sides]
  if { [llength $sides] != 1 } { continue }
  set along [expr { $along / [llength $ports] }]

  # The paths on the register's other side must absorb the move.
  lassign [[$block findInst $register] getLocation] x y
  switch $sides {
    south { set distance [expr { abs($x - $along) + abs($y - [$core yMin]) }] }
    north { set distance [expr { abs($x - $along) + abs([$core yMax] - $y) }] }
    west  { set distance [expr { abs($y - $along) + abs($x - [$core xMin]) }] }
    east  { set distance [expr { abs($y - $along) + abs([$core xMax] - $x) }] }
  }
  set distance [expr { $distance / double($dbu) }]
  set slack [get_property [dict get $far_pin $register] slack_max]
  if { [string is double -strict $slack]
       && $slack < $move_margin + $move_cost * $distance } {
    incr held_registers
    continue
  }
  dict lappend lanes $sides [list $along $register]
}

# Rows enough for the cells at about 70% of each row.
proc row_depth { entries between block core } {
  set width 0
  foreach entry $entries {
    set register [lindex $entry 1]
    foreach name [concat [list $register] [dict get [dict merge [dict create $register {}] $between] $register]] {
      set inst [$block findInst $name]
      if { $inst ne "NULL" } { set width [expr { $width + [[$inst getMaster] getWidth] }] }
    }
  }
  return [expr { max(1, int(ceil($width / 0.7 / ([$core xMax] - [$core xMin])))) }]
}

# A register whose place would fall on a macro stays where the placer put it: the bank's upper
# SRAM row stands flush with its north edge, under the record outputs' pins.
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr { [$box xMin] - 2 * $inset }] [expr { [$box yMin] - 2 * $inset }] \
      [expr { [$box xMax] + 2 * $inset }] [expr { [$box yMax] + 2 * $inset }]]
  }
}
proc on_macro { x y boxes } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } { return 1 }
  }
  return 0
}

set moved_registers 0
set moved_cells 0
set kept_registers 0
set lines {}
dict for {side entries} $lanes {
  set depth [row_depth $entries $between $block $core]
  set index 0
  foreach entry [lsort -real -index 0 $entries] {
    lassign $entry along register
    set step [expr { $index % $depth }]
    switch $side {
      south { set x $along; set y [expr { [$core yMin] + $inset + $step * $row_height }] }
      north { set x $along; set y [expr { [$core yMax] - $inset - ($step + 1) * $row_height }] }
      west  { set y $along; set x [expr { [$core xMin] + $inset + $step * 8 * $site_width }] }
      east  { set y $along; set x [expr { [$core xMax] - $inset - ($step + 1) * 8 * $site_width }] }
    }
    incr index
    set x [expr { max([$core xMin], min([$core xMax] - 8 * $site_width, $x)) }]
    set y [expr { max([$core yMin], min([$core yMax] - $row_height, $y)) }]
    set x [snap $x $site_width]
    set y [snap $y $row_height]
    if { [on_macro $x $y $macro_boxes] } {
      incr kept_registers
      continue
    }
    set cells [concat [list $register] \
      [lsort -unique [dict get [dict merge [dict create $register {}] $between] $register]]]
    foreach name $cells {
      set inst [$block findInst $name]
      if { $inst eq "NULL" || [$inst isFixed] } { continue }
      set before [$inst getLocation]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if { $name eq $register } {
        incr moved_registers
        lappend lines [format "%s %s %.1f %.1f -> %.1f %.1f" $side $name \
          [expr { [lindex $before 0] / double($dbu) }] [expr { [lindex $before 1] / double($dbu) }] \
          [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
      } else {
        incr moved_cells
      }
    }
  }
}

if { $moved_registers == 0 } {
  utl::error FLW 990 "No port register was found to move beside its pins."
}
set report [open $::env(REPORTS_DIR)/port_registers.txt w]
puts $report [join $lines "\n"]
close $report
utl::info FLW 990 "$moved_registers port registers and $moved_cells cells between them moved beside their\
  pins; $kept_registers kept, their pins facing a macro, and $held_registers held at their loads\
  for slack."
