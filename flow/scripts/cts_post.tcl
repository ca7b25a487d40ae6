# TIMING REPAIR AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, so the committed SDC is read
# again now that the tree is built (signoff help timing). The flow's own SDC variable is gone by
# this stage, so the path comes as WGS_SDC.
if { [info exists ::wgs_gates] } {
  source $::env(WGS_FLOW)/scripts/gate_clocks.tcl
}
# Clock regions (clock_regions.tcl) are balanced once the gates have their leaves.
if { [info exists ::env(WGS_CLOCK_REGION)] && $::env(WGS_CLOCK_REGION) != "" } {
  source $::env(WGS_FLOW)/scripts/balance_regions.tcl
}
# Scan chains follow the leaves (scan_reorder.tcl).
if { [info exists ::env(WGS_SCAN_REORDER)] && $::env(WGS_SCAN_REORDER) } {
  source $::env(WGS_FLOW)/scripts/scan_procs.tcl
  source $::env(WGS_FLOW)/scripts/scan_reorder.tcl
}
set ::clock_tree_built 1
read_sdc $::env(WGS_SDC)
if { [info exists ::env(WGS_FLOW_CONSTRAINTS)] && $::env(WGS_FLOW_CONSTRAINTS) != "" } {
  source $::env(WGS_FLOW_CONSTRAINTS)
}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

# A level can allow hold repair more buffers than the default 20% of its instances.
set repair_args {}
if { [info exists ::env(WGS_MAX_BUFFER_PERCENT)] } {
  lappend repair_args -max_buffer_percent $::env(WGS_MAX_BUFFER_PERCENT)
}
repair_timing_helper {*}$repair_args

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
