# RESERVATION LOOP SLACK
# The routed loop's setup slack at the slow corner, with the final SPEF and the committed SDC
# alone, against the specification's margin (WGS_LOOP_MARGIN, ps). The flow's own bound on the
# loop (loop_margin.tcl) is in the stage SDC and is removed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
set ::leave_scan_free 0
read_sdc $::env(WGS_SDC)
set_propagated_clock [all_clocks]
set loop_ends [get_cells -regexp {u_ledger\.free\[.*}]
if { [llength $loop_ends] == 0 } {
  error "loop_slack: no u_ledger.free register found"
}
unset_path_exceptions -to $loop_ends
report_checks -path_delay max -to $loop_ends -corner slow -format end -group_path_count 3
report_checks -path_delay max -to $loop_ends -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay max -corner slow -format end -group_path_count 3

# MARGIN
set margin $::env(WGS_LOOP_MARGIN)
set paths [find_timing_paths -path_delay max -to $loop_ends -corner slow -group_path_count 1]
if { [llength $paths] == 0 } {
  error "loop_slack: no timed path into the free counts"
}
set worst [lindex $paths 0]
set slack [sta::time_sta_ui [$worst slack]]
set endpoint [get_full_name [get_property $worst endpoint]]
if { $slack < $margin } {
  utl::error FLW 952 "Reservation loop: [format %.1f $slack] ps into $endpoint, under the\
    $margin ps margin."
}
utl::info FLW 951 "Reservation loop: [format %.1f $slack] ps into $endpoint, margin $margin ps."
