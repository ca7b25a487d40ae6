# TIMING REPAIR AFTER THE TREE, AGAINST THE ROUTED CLOCK
# The top's repair after the tree is the partitions' (flow/scripts/cts_post.tcl), with its hold
# repair made to read the routed clock (flow/scripts/hold_from_route.tcl): the added hold
# uncertainty stands for the repair only, and is gone before the stage writes its SDC.
source $::env(WGS_FLOW)/scripts/hold_from_route.tcl
rename repair_timing_helper wgs_repair_timing_helper
proc repair_timing_helper { args } {
  wgs_hold_from_route
  set result [wgs_repair_timing_helper {*}$args]
  wgs_hold_from_route_clear
  return $result
}
source $::env(WGS_FLOW)/scripts/cts_post.tcl
