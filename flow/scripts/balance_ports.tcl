# PORT REGISTER BALANCE
# Port budgets count from the mean clock arrival at all registers, and the port registers must
# lie close to it. Most of a bank's registers sit behind clock gates that the tree balanced as
# registers, so they come a gate's delay after the ungated ones: on route-22 the 1,099 input
# registers arrived 20 to 60 ps before the mean (309 ps at SS). Buffers go in front of the early
# registers, a group for each clock net. Runs after the gates have their leaves and before the
# SDC is read again.
#
# The record outputs behind their gate came up to 78 ps late on cts-48, where their leaf buffers
# hung at the end of a long level-5 net (161 ps slew at the leaf) and the gate added 44 ps.
# Moving the gates or the leaves up the tree hung them on longer nets still (route-22, and
# 3 ps on cts-48); with WGS_PORT_LIFT_BUF, each leaf above a late port register is driven
# instead from the net two levels up, through a buffer of its own placed midway, which took the
# latest from +78 to +40 ps on cts-48. A lift gains about 38 ps, so only leaves more than twice
# the window late are lifted.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(WGS_PORT_BALANCE_BUF)]
if { $delay_master == "NULL" } {
  utl::error FLW 975 "No master $::env(WGS_PORT_BALANCE_BUF) for the port register balance."
}
set window $::env(WGS_PORT_BALANCE_WINDOW)

set_propagated_clock [all_clocks]

# PORT REGISTERS
# As the views take them: the registers that a data input reaches and those that drive a data
# output, without the clock, scan and test ports.
set skip {clk scan_en test_mode scan_in* scan_out*}
set inputs {}
foreach port [all_inputs -no_clocks] {
  set keep 1
  foreach pattern $skip {
    if { [string match $pattern [get_full_name $port]] } { set keep 0 }
  }
  if { $keep } { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
  if { ![string match scan_out* [get_full_name $port]] } { lappend outputs $port }
}
set port_clocks {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  foreach clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
    lappend port_clocks [sta::sta_to_db_pin $clock]
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if { [get_property $pin is_register_clock] } {
    lappend port_clocks [sta::sta_to_db_pin $pin]
  }
}
set port_clocks [lsort -unique $port_clocks]
if { [llength $port_clocks] == 0 } {
  utl::error FLW 975 "No port register to balance."
}

proc iterm_arrival { iterm } {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" } {
    utl::error FLW 976 "No clock arrival at [[$iterm getInst] getName]."
  }
  return $arrival
}

proc mean_arrival { } {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  return [expr { $sum / $count }]
}

proc spread { iterms } {
  set arrivals [lmap iterm $iterms { iterm_arrival $iterm }]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# A chain of buffers between a net and some of its loads, placed at their centre.
set ::wgs_port_balance_count 0
set ::wgs_port_balance_name 0
proc delay_loads { block master upstream iterms count } {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
  }
  for { set i 0 } { $i < $count } { incr i } {
    while { [$block findInst "clkport_${::wgs_port_balance_name}"] != "NULL" } {
      incr ::wgs_port_balance_name
    }
    set name "clkport_${::wgs_port_balance_name}"
    incr ::wgs_port_balance_count
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr { $x / [llength $iterms] }] [expr { $y / [llength $iterms] }]
    $buffer setPlacementStatus PLACED
    set upstream $net
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

estimate_parasitics -placement
set mean [mean_arrival]
lassign [spread $port_clocks] first last
utl::info FLW 975 [format "%d port registers at %.1f to %.1f ps, all registers %.1f ps on average,\
  before balancing" [llength $port_clocks] $first $last $mean]

# LATE LEAVES
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getInst] }
  }
  return "NULL"
}

if { [info exists ::env(WGS_PORT_LIFT_BUF)] && $::env(WGS_PORT_LIFT_BUF) != "" } {
  set lift_master [[ord::get_db] findMaster $::env(WGS_PORT_LIFT_BUF)]
  if { $lift_master == "NULL" } {
    utl::error FLW 979 "No master $::env(WGS_PORT_LIFT_BUF) for the late port registers."
  }
  set leaves [dict create]
  foreach iterm $port_clocks {
    if { [iterm_arrival $iterm] <= $mean + 2 * $window } { continue }
    set leaf [net_driver [$iterm getNet]]
    if { $leaf != "NULL" && [string match ICG* [[$leaf getMaster] getName]] } {
      set leaf [net_driver [[$leaf findITerm CLK] getNet]]
    }
    if { $leaf != "NULL" && [string match BUF* [[$leaf getMaster] getName]] } {
      dict set leaves [$leaf getName] 1
    }
  }
  set lifted 0
  foreach name [dict keys $leaves] {
    set leaf [$block findInst $name]
    set input [$leaf findITerm A]
    set parent [net_driver [$input getNet]]
    if { $parent == "NULL" || ![string match BUF* [[$parent getMaster] getName]] } { continue }
    set upstream [[$parent findITerm A] getNet]
    set grandparent [net_driver $upstream]
    if { $grandparent == "NULL" } { continue }
    lassign [$leaf getLocation] leaf_x leaf_y
    lassign [$grandparent getLocation] top_x top_y
    set buffer_name "clklift_$lifted"
    while { [$block findInst $buffer_name] != "NULL" } {
      set buffer_name "${buffer_name}_"
    }
    set buffer [odb::dbInst_create $block $lift_master $buffer_name]
    set net [odb::dbNet_create $block "${buffer_name}_clk"]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $input connect $net
    $buffer setLocation [expr { ($leaf_x + $top_x) / 2 }] [expr { ($leaf_y + $top_y) / 2 }]
    $buffer setPlacementStatus PLACED
    incr lifted
  }
  estimate_parasitics -placement
  set mean [mean_arrival]
  lassign [spread $port_clocks] first last
  utl::info FLW 986 [format "%d leaves above late port registers driven from two levels up;\
    port registers %.1f to %.1f ps against %.1f ps" $lifted $first $last $mean]
}

# Each round gives each early group as many buffers as its deficit over the delay that the
# previous round measured for one.
set unit 30.0
for { set round 1 } { $round <= 5 } { incr round } {
  set groups [dict create]
  foreach iterm $port_clocks {
    if { [iterm_arrival $iterm] < $mean - $window } {
      dict lappend groups [[$iterm getNet] getName] $iterm
    }
  }
  set gains {}
  dict for {net_name iterms} $groups {
    set before [lindex [spread $iterms] 0]
    set count [expr { max(1, int(round(($mean - $before) / $unit))) }]
    delay_loads $block $delay_master [$block findNet $net_name] $iterms $count
    lappend gains [list $iterms $before $count]
  }
  estimate_parasitics -placement
  set mean [mean_arrival]
  set total 0.0
  set buffers 0
  foreach gain $gains {
    lassign $gain iterms before count
    set total [expr { $total + [lindex [spread $iterms] 0] - $before }]
    incr buffers $count
  }
  if { $buffers > 0 } {
    set unit [expr { max(5.0, $total / $buffers) }]
  }
  lassign [spread $port_clocks] first last
  utl::info FLW 977 [format "round %d: %d delay buffers in all, %.1f ps each; port registers\
    %.1f to %.1f ps against %.1f ps" $round $::wgs_port_balance_count $unit $first $last $mean]
  if { $first >= $mean - $window } { break }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
estimate_parasitics -placement
set mean [mean_arrival]
lassign [spread $port_clocks] first last
set outside 0
foreach iterm $port_clocks {
  if { abs([iterm_arrival $iterm] - $mean) > $window } { incr outside }
}
utl::info FLW 978 [format "%d delay buffers; port registers %.1f to %.1f ps against %.1f ps after\
  legalization, %d of %d more than %.0f ps off" \
  $::wgs_port_balance_count $first $last $mean $outside [llength $port_clocks] $window]
