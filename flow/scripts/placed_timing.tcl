# SLOW CORNER IN FUNC MODE
# LIB_FILES holds the slow views once CORNERS is unset. Without ::leave_scan_free the SDC holds
# the scan pins low, as sign-off reads func mode. The SDC carries the derates and uncertainty.
unset -nocomplain ::env(CORNERS)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if { [info exists ::env(TIMING_ODB)] } {
  read_db $::env(TIMING_ODB)
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
}
unset -nocomplain ::leave_scan_free
read_sdc $::env(WGS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SUMMARY
set report $::env(REPORTS_DIR)/3_placed_timing.rpt
report_wns > $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# THRESHOLD VOLTAGES
# SLVT may be a quarter of the cells at most.
set flavours [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour] } {
    dict incr flavours $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set mix [open $::env(REPORTS_DIR)/3_placed_vt.txt w]
dict for {flavour count} $flavours {
  puts $mix [format "%-3s %6d %5.1f%%" $flavour $count [expr { 100.0 * $count / $cells }]]
}
close $mix

# WORST PATHS
# Levels count the cells between the launching register and the endpoint.
proc path_levels { path_end } {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { ![get_property $pin is_port] && [get_property $pin direction] == "output" } {
      lappend cells [get_full_name [$pin instance]]
    }
  }
  return [expr { [llength [lsort -unique $cells]] - 1 }]
}

set summary [open $::env(REPORTS_DIR)/3_placed_paths.txt w]
puts $summary [format "%-8s %-6s %-60s %s" slack levels startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
  puts $summary [format "%-8.1f %-6d %-60s %s" [get_property $path_end slack] \
    [path_levels $path_end] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}
close $summary

# FAILING ENDPOINTS BY GROUP
# Bit and instance indices are folded, so that each register bank or macro pin bus is one line.
proc name_group { name } {
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
  regsub {\$_[A-Z0-9_]+_} $name {} name
  return $name
}
set groups [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 \
                    -endpoint_path_count 1] {
  set key [list [name_group [get_full_name [get_property $path_end startpoint]]] \
    [name_group [get_full_name [get_property $path_end endpoint]]]]
  set slack [get_property $path_end slack]
  if { [dict exists $groups $key] } {
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr { min($worst, $slack) }]]
  } else {
    dict set groups $key [list 1 $slack]
  }
}
set rows {}
dict for {key value} $groups {
  lappend rows [concat $value $key]
}
set summary [open $::env(REPORTS_DIR)/3_placed_paths.txt a]
puts $summary "\n[format "%-8s %-9s %-50s %s" worst endpoints "startpoint group" "endpoint group"]"
foreach row [lsort -real -index 1 $rows] {
  lassign $row count worst start end
  puts $summary [format "%-8.1f %-9d %-50s %s" $worst $count $start $end]
}
close $summary

# FULL PATHS
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  -format full_clock_expanded >> $report
puts [exec cat $::env(REPORTS_DIR)/3_placed_paths.txt]
report_wns
report_tns
