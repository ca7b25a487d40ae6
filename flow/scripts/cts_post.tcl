# TIMING REPAIR AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, so the committed SDC is read
# again now that the tree is built (signoff help timing). The flow's own SDC variable is gone by
# this stage, so the path comes as WGS_SDC.
if { [info exists ::wgs_gates] } {
  source $::env(WGS_FLOW)/scripts/gate_clocks.tcl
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

# Where the tree leaves wide setup misses, a setup repair over every endpoint ran for over half
# an hour without converging. A level can then bound it to the worst endpoints
# (WGS_SETUP_ITERATIONS) and repair hold after.
if { [info exists ::env(WGS_SETUP_ITERATIONS)] } {
  repair_timing_helper -setup -repair_tns 0 -max_iterations $::env(WGS_SETUP_ITERATIONS)
  # At the top, hold repair ran out of buffers (RSZ-0060) on the gather after 7,142 of them, so
  # the top can leave hold to the closing passes (WGS_SKIP_HOLD_REPAIR).
  if { [info exists ::env(WGS_SKIP_HOLD_REPAIR)] } {
    utl::warn FLW 970 "Hold is not repaired after the tree."
  } else {
    repair_timing_helper -hold -allow_setup_violations
  }
} else {
  repair_timing_helper
}

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
