# PROBE: flow/scripts/hold_from_route.tcl on the fourth pass's tree-stage database of the top.
# The endpoint that the global route worsened most should read, with placement parasitics and
# the added uncertainty, about what it reads with the global route's; and its placement figure
# again once the uncertainty is removed. Run as top_hold_margin.tcl, with RUN_SCRIPT set to this
# file, WGS_SETUP_UNCERTAINTY=33 and WGS_HOLD_UNCERTAINTY=8.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
source $::env(WGS_FLOW)/scripts/hold_from_route.tcl
set end [get_pins {u_ingress3.record[257]$_DFF_P_/D}]
proc show { label } {
  set p [find_timing_paths -path_delay min -to $::end]
  puts [format "TEST %-34s hold slack %.1f ps" $label [get_property $p slack]]
  set p [find_timing_paths -path_delay max -to $::end]
  puts [format "TEST %-34s setup slack %.1f ps" $label [get_property $p slack]]
}
estimate_parasitics -placement
show "placement"
wgs_hold_from_route
show "placement with added uncertainty"
estimate_parasitics -global_routing
show "global route, added uncertainty"
estimate_parasitics -placement
wgs_hold_from_route_clear
show "placement, uncertainty removed"
estimate_parasitics -global_routing
show "global route"
