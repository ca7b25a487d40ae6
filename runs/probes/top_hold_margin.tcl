# PROBE: how far the tree stage's hold estimate is from the global route's, endpoint by endpoint,
# on the fourth pass's global-route database of the top (copied to build/wgs_top_pass4). Each
# endpoint's hold slack with placement parasitics (clock nets on M5, as the tree stage estimates
# them) is set against its slack with global-route parasitics. Run with the top's flow settings:
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/wgs_top/config.mk WORK_HOME=$PWD/build/wgs_top_pass4 \
#     run RUN_SCRIPT=$PWD/runs/probes/top_hold_margin.tcl RUN_LOG_NAME_STEM=probe_hold_margin
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
proc hold_slacks { } {
  set result [dict create]
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max 100] {
    dict set result [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
  return $result
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set placed [hold_slacks]
estimate_parasitics -global_routing
set routed [hold_slacks]
puts "endpoints under 100 ps: placement [dict size $placed], global route [dict size $routed]"
# Histogram of the shift (global route less placement) over endpoints that miss at global route.
set shifts {}
set misses 0
foreach pin [dict keys $routed] {
  set r [dict get $routed $pin]
  if { $r >= 0 } { continue }
  incr misses
  set p [expr { [dict exists $placed $pin] ? [dict get $placed $pin] : 100.0 }]
  lappend shifts [list $pin $p $r [expr { $r - $p }]]
}
puts "endpoints under 0 at global route: $misses"
foreach limit {0 10 20 30 40 50 60 80} {
  set n 0
  foreach pin [dict keys $placed] {
    if { [dict get $placed $pin] < $limit } { incr n }
  }
  set m 0
  foreach s $shifts {
    if { [lindex $s 1] < $limit } { incr m }
  }
  puts [format "placement slack under %3d ps: %6d endpoints; of the global route's misses %5d" $limit $n $m]
}
set shifts [lsort -real -index 3 $shifts]
foreach s [lrange $shifts 0 19] {
  puts [format "worst shift %-70s placement %7.1f global route %7.1f shift %7.1f" {*}$s]
}
set groups [dict create]
foreach s $shifts {
  regsub {\[[0-9]+\].*$|\.[^.]*$} [lindex $s 0] {} group
  dict incr groups $group
}
foreach {group n} [lsort -stride 2 -integer -index 1 -decreasing $groups] {
  puts "misses by group: $group $n"
}
