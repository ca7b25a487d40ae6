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
if { $setup >= 0 && $hold >= $margin } {
  utl::info FLW 991 "No repair needed."
  write_db $::env(RESULTS_DIR)/5_route.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# REPAIR
# Fill comes out so that new cells find room, and the global route is kept for every net that
# the repair leaves alone.
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
# A database read from disk has no global route, which the repair's estimates and the
# incremental route need, so the whole design is routed globally first.
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_before.rpt
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin [expr { $margin * 1e-12 }] -allow_setup_violations
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# The wires of every net on a new, moved or resized cell are removed, so that the router
# builds them again; the rest keep their routing.
set touched [dict create]
foreach inst [$block getInsts] {
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if { [dict exists $before [$inst getName]] && [dict get $before [$inst getName]] == $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 993 "[dict size $touched] nets to route again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# DETAILED ROUTE
set threads [expr { [info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4 }]
set_thread_count $threads
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -droute_end_iter 64
set violations [detailed_route_num_drvs]
if { $violations > 0 } {
  utl::error FLW 992 "ECO route left $violations violations."
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
eco_extract
eco_slack "after the ECO"
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
