# PROBE: can flavour swaps in the clock tree narrow the routed top's clock spread, with no wire
# changed? Each clock region's private chain (the balance buffers that feed only it, and the
# region buffer) goes to SLVT where the region's mean arrival at the slow corner is later than
# the mean of all regions by more than PROBE_BAND ps, and to RVT where it is earlier by more.
# Then the spread and the slack are read again. Nothing is written.
# Run with the flow's run target in the top's variant vt, with PROBE_SPEF (the variant's
# extracted parasitics). It fails when it finds no region.
source $::env(SCRIPTS_DIR)/load.tcl
if { [info exists ::env(PLATFORM_TCL)] } {
  source $::env(PLATFORM_TCL)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(WGS_FLOW)/scripts/clock_groups.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
set ::leave_scan_free 0
read_sdc $::env(WGS_SDC)
set_propagated_clock [all_clocks]
foreach corner { slow fast } {
  read_spef -corner $corner $::env(PROBE_SPEF)
}
set band [expr { [info exists ::env(PROBE_BAND)] ? $::env(PROBE_BAND) : 10 }]
set block [ord::get_db_block]

proc region_means { } {
  set means [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^clkregion_[0-9]+$} [$inst getName]] } { continue }
    set arrivals [wgs_sink_arrivals $inst Y]
    if { [llength $arrivals] == 0 } { continue }
    set sum 0.0
    foreach v $arrivals { set sum [expr { $sum + $v }] }
    dict set means [$inst getName] [expr { $sum / [llength $arrivals] }]
  }
  if { [dict size $means] == 0 } {
    utl::error FLW 930 "no clock regions found"
  }
  return $means
}

proc report_state { label } {
  set means [region_means]
  set values [lsort -real [dict values $means]]
  set setup [expr { [sta::worst_slack_cmd max] * 1e12 }]
  set hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
  puts [format "PROBE %s: region means %.1f to %.1f ps (spread %.1f); setup WNS %.1f ps, hold WNS %.1f ps (func)" \
    $label [lindex $values 0] [lindex $values end] [expr { [lindex $values end] - [lindex $values 0] }] \
    $setup $hold]
  return $means
}

# The instances that feed only this region: its buffer, and each driver upward whose output
# net has this chain as its only load.
proc private_chain { inst } {
  set chain [list $inst]
  while { 1 } {
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" } { break }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $driver == "" || $loads != 1 || ![regexp {^clkbalance_} [$driver getName]] } { break }
    lappend chain $driver
    set inst $driver
  }
  return $chain
}

proc swap_flavour { inst flavour } {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)(L|SL|R)$} $master -> stem old] } { return 0 }
  set twin [get_lib_cells -quiet $stem$flavour]
  if { $twin == "" } { return 0 }
  replace_cell [get_cells [$inst getName]] [lindex $twin 0]
  return 1
}

set means [report_state "routed"]
set sum 0.0
dict for { name mean } $means { set sum [expr { $sum + $mean }] }
set target [expr { $sum / [dict size $means] }]
set faster 0
set slower 0
dict for { name mean } $means {
  set inst [$block findInst $name]
  if { $mean > $target + $band } {
    foreach cell [private_chain $inst] { incr faster [swap_flavour $cell SL] }
  } elseif { $mean < $target - $band } {
    foreach cell [private_chain $inst] { incr slower [swap_flavour $cell R] }
  }
}
puts [format "PROBE target %.1f ps, band %s ps: %d clock cells to SLVT, %d to RVT" \
  $target $band $faster $slower]
report_state "after the swaps"
