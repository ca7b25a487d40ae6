# PROBE: where the ingress registers' clock gains about 60 ps between the tree stage's estimate
# and the global route (runs/probes/top_hold_margin.tcl), on the fourth pass's global-route
# database of the top. Prints the capture clock path of the worst-shifted endpoint under both
# parasitic estimates, stage by stage. Run as top_hold_margin.tcl, with RUN_SCRIPT set to this file.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set pin {u_ingress3.record[257]$_DFF_P_/CLK}
foreach mode {placement global_routing} {
  if { $mode == "placement" } {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
  puts "MODE $mode"
  report_checks -path_delay min -corner slow -to [get_pins {u_ingress3.record[257]$_DFF_P_/D}] \
    -format full_clock_expanded -digits 1 -fields {cap slew fanout input_pin net}
}
# Routed length of each net on the clock path, from the global route's guides.
set db_block [ord::get_db_block]
foreach net_name [get_full_name [get_nets -of_objects [get_pins -of_objects [all_fanin -to [get_pins $pin] -flat] -filter "direction == output"]]] {
  set net [$db_block findNet $net_name]
  if { $net == "NULL" } { continue }
  set len 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set len [expr { $len + ([$box dx] + [$box dy]) / 2000.0 }]
  }
  puts [format "clock path net %-40s guides %6.1f um (half perimeter sum) pins %d" $net_name $len [llength [$net getITerms]]]
}
