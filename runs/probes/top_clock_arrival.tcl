# PROBE: the spread of clock arrival at the top's registers and at the partitions' clock pins
# after the tree, with the tree wires at M5 (as cts_pre.tcl sets them), at the slow corner.
# Prints earliest, mean and latest rise arrival for the top's clk registers, for each group of
# 50 or more of them by instance name, for the partitions' clock pins (whose own latency is in
# their views) and, with clock regions, for the regions. Run with the flow's run target and
# PROBE_ODB (default 4_1_cts.odb), PROBE_SDC (default 4_cts.sdc) and PROBE_PARASITICS
# (placement, or global_routing for a global route's database).
# It fails when no register is found, so a wrong database does not read as a tight tree.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(WGS_FLOW)/scripts/clock_groups.tcl
set odb [expr { [info exists ::env(PROBE_ODB)] ? $::env(PROBE_ODB) : "4_1_cts.odb" }]
set sdc [expr { [info exists ::env(PROBE_SDC)] ? $::env(PROBE_SDC) : "4_cts.sdc" }]
load_design $odb $sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
# PROBE_PARASITICS = global_routing reads a global route's database with its own estimate;
# PROBE_SPEF, a routed database's extracted parasitics.
if { [info exists ::env(PROBE_SPEF)] && $::env(PROBE_SPEF) != "" } {
  read_spef $::env(PROBE_SPEF)
} elseif { [info exists ::env(PROBE_PARASITICS)] && $::env(PROBE_PARASITICS) == "global_routing" } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc spread { label pins } {
  if { [llength $pins] == 0 } {
    utl::error FLW 991 "no $label clock pins"
  }
  set values {}
  set named {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" } { continue }
    lappend values $arrival
    lappend named [list $arrival [get_full_name $pin]]
  }
  set sorted [lsort -real $values]
  set by_arrival [lsort -real -index 0 $named]
  set sum 0.0
  foreach v $values { set sum [expr { $sum + $v }] }
  puts [format "PROBE %-28s %5d pins  earliest %7.1f  mean %7.1f  latest %7.1f  spread %6.1f ps" \
    $label [llength $values] [lindex $sorted 0] [expr { $sum / [llength $values] }] \
    [lindex $sorted end] [expr { [lindex $sorted end] - [lindex $sorted 0] }]]
  puts "PROBE   earliest [lindex $by_arrival 0 1], latest [lindex $by_arrival end 1]"
}

set regs [all_registers -clock clk -edge_triggered -clock_pins]
set is_clock_pin [dict create]
foreach pin $regs { dict set is_clock_pin [get_full_name $pin] 1 }
set top_regs {}
set macro_pins [get_pins {u_bank0/clk u_bank1/clk u_bank2/clk u_bank3/clk u_resv/clk}]
foreach pin $regs {
  if { ![regexp {^u_(bank[0-3]|resv)/} [get_full_name $pin]] } {
    lappend top_regs $pin
  }
}
set groups [dict create]
foreach pin $top_regs {
  regexp {^([^./]+)} [get_full_name $pin] -> group
  dict lappend groups $group $pin
}
spread "top registers" $top_regs
dict for {group pins} $groups {
  if { [llength $pins] >= 50 } { spread "  $group" $pins }
}
spread "partition clock pins" $macro_pins
# With clock regions (clock_regions.tcl): the spread of the regions' mean arrivals and the widest
# spread inside one region, each region's registers found below its buffer through the tree.
set block [ord::get_db_block]
set region_means {}
set widest 0.0
set widest_name none
foreach inst [$block getInsts] {
  if { ![regexp {^clkregion_[0-9]+$} [$inst getName]] } { continue }
  set arrivals [wgs_sink_arrivals $inst Y]
  if { [llength $arrivals] == 0 } { continue }
  set sorted [lsort -real $arrivals]
  set sum 0.0
  foreach v $arrivals { set sum [expr { $sum + $v }] }
  lappend region_means [expr { $sum / [llength $arrivals] }]
  if { [lindex $sorted end] - [lindex $sorted 0] > $widest } {
    set widest [expr { [lindex $sorted end] - [lindex $sorted 0] }]
    set widest_name "[$inst getName] ([llength $arrivals] sinks)"
  }
}
if { [llength $region_means] > 0 } {
  set sorted [lsort -real $region_means]
  puts [format "PROBE %d regions: mean arrivals %.1f to %.1f ps (spread %.1f); widest inside one: %.1f ps at %s" \
    [llength $region_means] [lindex $sorted 0] [lindex $sorted end] \
    [expr { [lindex $sorted end] - [lindex $sorted 0] }] $widest $widest_name]
}
