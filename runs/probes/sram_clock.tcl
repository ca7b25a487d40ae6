# PROBE: each SRAM's clock pin in a partition: the cell that drives it, how far that cell stands
# from the pin, the net's fan-out, and the pin's slew and arrival at the slow corner against the
# registers' mean arrival. Reads WGS_PROBE_DB (default 4_cts.odb) of the base run; with a
# database after global route the parasitics come from the global route, else from placement.
#   make bank-run RUN_SCRIPT=$PWD/runs/probes/sram_clock.tcl RUN_LOG_NAME_STEM=probe_sram_clock
set db_name 4_cts.odb
if { [info exists ::env(WGS_PROBE_DB)] } {
  set db_name $::env(WGS_PROBE_DB)
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $db_name [file rootname $db_name].sdc
set_propagated_clock [all_clocks]
if { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set units [$block getDefUnits]

set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival == "" || $arrival == "INF" } { continue }
  set sum [expr { $sum + $arrival }]
  incr count
}
if { $count == 0 } {
  error "PROBE: no register clock pin has an arrival"
}
set mean [expr { $sum / $count }]
puts [format "PROBE registers: %d clock pins, mean arrival %.1f ps" $count $mean]

set found 0
foreach inst [$block getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } { continue }
  incr found
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set px [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set py [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set driver ""
  set distance -1
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      set d [$other getInst]
      set driver "[$d getName] ([[$d getMaster] getName])"
      set b [$d getBBox]
      set dx [expr { abs(([$b xMin] + [$b xMax]) / 2 - $px) }]
      set dy [expr { abs(([$b yMin] + [$b yMax]) / 2 - $py) }]
      set distance [expr { double($dx + $dy) / $units }]
    }
  }
  set sta_pin [get_pins "[$inst getName]/clk"]
  puts [format "PROBE %s: driver %s at %.1f um, %d pins on %s, slew %.1f ps, arrival %.1f ps (%+.1f)" \
    [$inst getName] $driver $distance [llength [$net getITerms]] [$net getName] \
    [get_property $sta_pin slew_max] [get_property $sta_pin arrival_max_rise] \
    [expr { [get_property $sta_pin arrival_max_rise] - $mean }]]
}
if { $found == 0 } {
  error "PROBE: no SRAM in the design"
}
