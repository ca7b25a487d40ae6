# PROBE: the nets behind the worst slew pins of a partition's global route (5_1_grt.odb of the
# base run, global-route parasitics, slow corner): driver, fan-out, global-route half-perimeter length, and
# whether repair may touch the net.
#   make bank-run RUN_SCRIPT=$PWD/runs/probes/slew_nets.tcl RUN_LOG_NAME_STEM=probe_slew_nets
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set block [ord::get_db_block]
with_output_to_variable report { report_check_types -max_slew -violators }
set pins {}
foreach { line name } [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $report] {
  lappend pins [get_pins $name]
}
if { [llength $pins] == 0 } {
  error "PROBE: no slew violation found; check the probe"
}
set seen {}
set count 0
foreach pin $pins {
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if { $name in $seen } { continue }
  lappend seen $name
  set db_net [$block findNet $name]
  if { $db_net == "NULL" } {
    set db_net [$block findNet [string map {\\ {}} $name]]
  }
  if { $db_net == "NULL" } {
    puts "PROBE $name: no database net of that name"
    continue
  }
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  set driver [expr { [llength $drivers] ? "[get_full_name [lindex $drivers 0]] ([get_property [get_cells -of_objects [lindex $drivers 0]] ref_name])" : "port" }]
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set length [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]
  puts [format "PROBE %s: slew %.1f ps at %s, driver %s, %d pins, %.1f um of half perimeter, dont_touch %s" \
    $name [get_property $pin slew_max] [get_full_name $pin] $driver [llength [$db_net getITerms]] \
    [expr { $length / 1000.0 }] [$db_net isDoNotTouch]]
  incr count
  if { $count == 25 } { break }
}
