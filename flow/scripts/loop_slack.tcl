# RESERVATION LOOP SLACK
# The routed loop's setup slack at the slow corner, with the final SPEF and the committed SDC
# alone. The flow's own bound on the loop (loop_margin.tcl) is in the stage SDC and is removed.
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
