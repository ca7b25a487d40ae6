# The top's global route without repair on a tree-stage database (WGS_PROBE_ODB, default 4_cts),
# with the flow's PRE_GLOBAL_ROUTE_TCL and, if WGS_PROBE_CLOCK_LAYERS is set (for example
# M4-M7), that layer range for clock nets given to the router. Writes the routed database as
# WGS_PROBE_OUT in the results folder, then reports the trunk nets (top_trunk_route.tcl) and the
# arrivals below them (top_trunk_arrival.tcl) with global-route parasitics. Pin access is not
# run, so the routes differ a little from the flow's.
source $::env(SCRIPTS_DIR)/load.tcl
set probe_stem [expr { [info exists ::env(WGS_PROBE_ODB)] ? $::env(WGS_PROBE_ODB) : "4_cts" }]
load_design $probe_stem.odb $probe_stem.sdc
source $::env(WGS_ROOT_DIR)/flow/scripts/grt_pre.tcl
if { [info exists ::env(WGS_PROBE_CLOCK_LAYERS)] && $::env(WGS_PROBE_CLOCK_LAYERS) != "" } {
  set_routing_layers -clock $::env(WGS_PROBE_CLOCK_LAYERS)
}
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
write_db $::env(RESULTS_DIR)/$::env(WGS_PROBE_OUT).odb
write_sdc $::env(RESULTS_DIR)/$::env(WGS_PROBE_OUT).sdc
source $::env(WGS_ROOT_DIR)/runs/probes/top_trunk_route.tcl
set ::env(WGS_PROBE_PARASITICS) global_routing
source $::env(WGS_ROOT_DIR)/runs/probes/top_trunk_arrival.tcl
