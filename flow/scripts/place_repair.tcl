# SETUP REPAIR
# The clock is still ideal, so hold waits for the tree.
set_dont_use $::env(DONT_USE_CELLS)
if { [info exists ::env(WGS_FLOW_CONSTRAINTS)] && $::env(WGS_FLOW_CONSTRAINTS) != "" } {
  source $::env(WGS_FLOW_CONSTRAINTS)
}
estimate_parasitics -placement
repair_timing_helper -setup

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
