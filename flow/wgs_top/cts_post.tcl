# TIMING REPAIR AFTER THE TREE
# The top's repair after the tree is the partitions' (flow/scripts/cts_post.tcl). With
# WGS_HOLD_FROM_ROUTE = 1 its hold repair reads the routed clock (flow/scripts/hold_from_route.tcl):
# the added hold uncertainty stands for the repair only, and is gone before the stage writes its
# SDC. It is off: in the fifth pass (cts-17) it asked for more than 60% of the top's instances in
# hold buffers (21,987, RSZ-0060) and still left -32.6 ps.
if { [info exists ::env(WGS_HOLD_FROM_ROUTE)] && $::env(WGS_HOLD_FROM_ROUTE) } {
  source $::env(WGS_FLOW)/scripts/hold_from_route.tcl
  rename repair_timing_helper wgs_repair_timing_helper
  proc repair_timing_helper { args } {
    wgs_hold_from_route
    set result [wgs_repair_timing_helper {*}$args]
    wgs_hold_from_route_clear
    return $result
  }
}
source $::env(WGS_FLOW)/scripts/cts_post.tcl
