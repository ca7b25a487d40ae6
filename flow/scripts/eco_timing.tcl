# TIMING ECO ON THE ROUTED DATABASE
# Runs in the flow variant eco, on a copy of the base route's 5_route.odb. The misses that are
# left after routing are repaired against extracted parasitics, and only the touched nets are
# routed again. The result replaces 5_route.odb of the variant, from which the flow's fill,
# final report and GDS stages run as usual.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

# CONSTRAINTS AND PARASITICS
# The repair aims at what sign-off times in func, so scan_en and test_mode are held low again.
# The flow left them free to get hold repair on the shift paths.
set ::clock_tree_built 1
set ::leave_scan_free 0
read_sdc $::env(WGS_SDC)
if { [info exists ::env(WGS_FLOW_CONSTRAINTS)] && $::env(WGS_FLOW_CONSTRAINTS) != "" } {
  source $::env(WGS_FLOW_CONSTRAINTS)
}
set_propagated_clock [all_clocks]
# Extraction annotates its own corner only, so the result goes through a SPEF to every corner.
define_process_corner -ext_model_index 0 X
proc eco_extract { } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco.spef
}
eco_extract

proc eco_slack { label } {
  set setup [expr { [sta::worst_slack_cmd max] * 1e12 }]
  set hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
  set tns [expr { [sta::total_negative_slack_cmd max] * 1e12 }]
  utl::info FLW 990 [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $label $setup $tns $hold]
  return [list $setup $hold]
}
lassign [eco_slack "routed"] setup hold
report_checks -path_delay max -format full_clock_expanded -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
set margin [expr { $::env(HOLD_SLACK_MARGIN) }]
# With nothing to repair, the variant keeps its copy of the base route. The database in memory
# has lost the router's patches to the extraction, so it is not written.
if { $setup >= 0 && $hold >= $margin } {
  utl::info FLW 991 "No repair needed."
  exit
}

# REPAIR
# Fill comes out so that new cells find room. The repair reads the SPEF for the nets that it
# leaves alone, and the incremental global route for those it changes.
remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100
# The Liberty's time unit is the picosecond: the margin goes in as the variable gives it (it was
# scaled by 1e-12 before, which repaired to a margin of zero).
repair_timing -hold -hold_margin $margin -allow_setup_violations
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_route -end_incremental

# REROUTE
# The detailed router here routes every net again and takes the old wires for obstacles: with
# only the touched nets' wires removed, it reported 1.7 million violations. So every signal
# wire is removed, and the design is routed globally and in detail again.
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::info FLW 993 "Wires of $removed nets removed."
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
repair_antennas -iterations 5

# DETAILED ROUTE
set threads [expr { [info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4 }]
set_thread_count $threads
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -droute_end_iter 64]
detailed_route {*}$route_args
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}
set violations [detailed_route_num_drvs]
if { $violations > 0 } {
  utl::error FLW 992 "ECO route left $violations violations."
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The database is written ahead of the extraction, which drops the detailed router's patches
# (sign-off then found 15,970 M2 minimum-area misses and three shapes missing from the GDS).
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
eco_extract
eco_slack "after the ECO"
