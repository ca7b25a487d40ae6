# Clock arrival at the slow corner below each trunk column of clock_trunk.tcl: the partition's
# clock pin and its port registers (pin plus WGS_PORT_OFFSET, 319 ps for the bank), the top's
# registers below the north and the south trunk buffer, the worst slew and wire delay on the trunk
# nets, setup and hold counts and the write-data pins' slack. WGS_PROBE_ODB names the database
# (default 5_1_grt) and WGS_PROBE_PARASITICS the estimate (global_routing or placement).
# It fails when a column has no registers, so a database without the trunk does not pass.
source $::env(SCRIPTS_DIR)/load.tcl
set stem [expr { [info exists ::env(WGS_PROBE_ODB)] ? $::env(WGS_PROBE_ODB) : "5_1_grt" }]
set mode [expr { [info exists ::env(WGS_PROBE_PARASITICS)] ? $::env(WGS_PROBE_PARASITICS) : "global_routing" }]
set offset [expr { [info exists ::env(WGS_PORT_OFFSET)] ? $::env(WGS_PORT_OFFSET) : 319.0 }]
load_design $stem.odb $stem.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -$mode
# Timing is updated here first: a pin's arrival read before it crashed on a global-route database.
report_wns
report_tns

# Walks down from a net through buffers and inverters to the register clock pins.
proc column_sinks { net } {
  set queue [list $net]
  set pins {}
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match clktrunk_* [$inst getName]] } {
        continue
      } elseif { [regexp {^(BUF|INV|HB)} $master] } {
        set out [[$inst findITerm Y] getNet]
        if { $out != "NULL" } { lappend queue $out }
      } elseif { [string match ICG* $master] } {
        set out [[$inst findITerm GCLK] getNet]
        if { $out != "NULL" } { lappend queue $out }
      } elseif { ![[$inst getMaster] isBlock] } {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc arrivals { pins } {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" } { lappend values $arrival }
  }
  return $values
}

proc summary { values } {
  if { [llength $values] == 0 } {
    utl::error FLW 996 "top_trunk_arrival.tcl: a trunk column without timed registers"
  }
  set sum [tcl::mathop::+ {*}$values]
  return [format "%4d regs %6.1f %6.1f %6.1f" [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr { $sum / [llength $values] }] [tcl::mathfunc::max {*}$values]]
}

# Worst slew and wire delay at the loads of a net and of the nets of its buffers' chains,
# down to the first buffer that is not a balance chain's.
proc net_wire { net } {
  set driver [$net getFirstOutput]
  set start [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
  set delay 0.0
  set slew 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" } { continue }
    set delay [expr { max($delay, $arrival - $start) }]
    set slew [expr { max($slew, [get_property $pin slew_max]) }]
  }
  return [format "%5.1f %5.1f" $delay $slew]
}

puts "column | pin  ports | north: regs min mean max | south: regs min mean max | wire slew north, south, taps"
set all {}
foreach name {u_bank0 u_bank1 u_resv u_bank2 u_bank3} {
  set north [$block findNet "clktrunk_${name}_north_clk"]
  set south [$block findNet "clktrunk_${name}_south_clk"]
  if { $north == "NULL" || $south == "NULL" } {
    utl::error FLW 997 "top_trunk_arrival.tcl: no trunk nets for $name"
  }
  set pin [get_property [get_pins $name/clk] arrival_max_rise]
  set north_values [arrivals [column_sinks $north]]
  set south_values [arrivals [column_sinks $south]]
  lappend all {*}$north_values {*}$south_values
  set wires [list [net_wire $north] [net_wire $south]]
  foreach inst [$block getInsts] {
    if { [string match "clktap_${name}_*" [$inst getName]] } {
      lappend wires [net_wire [[$inst findITerm Y] getNet]]
    }
  }
  puts [format "%-7s | %5.1f %5.1f | %s | %s | %s" $name $pin [expr { $pin + $offset }] \
    [summary $north_values] [summary $south_values] [join $wires ", "]]
}
puts "all top registers: [summary $all]"
report_worst_slack -min
puts "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
puts "slew violations [sta::max_slew_violation_count] with the database's limits"
set worst 1e9
set failing 0
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  foreach pin [get_pins $bank/wr_data*] {
    set slack [get_property $pin slack_max]
    if { $slack < 0 } { incr failing }
    set worst [expr { min($worst, $slack) }]
  }
}
puts [format "wr_data pins: worst slack %.1f ps, %d under zero" $worst $failing]
