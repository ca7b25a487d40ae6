# PROBE: an incremental hold ECO on a routed database (sixth pass). Hold buffers are added with
# the other cells locked, only the nets whose pins changed lose their wires, and only those nets
# keep global-route guides for the detailed router. Run with the flow's run target in a scratch
# variant that holds a copy of the base's 6_1_fill.odb and .sdc, with WGS_ECO_SPEF (the base's
# extracted parasitics) and a HOLD_SLACK_MARGIN.
#
# Result on wgs_resv's base route (margin 8 ps): 21 hold buffers, 42 nets touched, 358 guides
# for the detailed router, pin access in 7 min on 2 threads; but the router's first pass still
# walks the whole layout, and its memory grew to 13.8 GB at a fifth of that pass, where it hit
# the probe's 16 GB cap. With every net's guide kept (nothing touched) it grew the same way. The
# top's full route peaks at 37.4 GB on this 47 GB machine, so the top does not take this ECO;
# its routed hold goes through the threshold-voltage ECO's hold pass (vt_eco.tcl) instead.
#
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_dont_use $::env(DONT_USE_CELLS)

# CONSTRAINTS AND PARASITICS
# As in the flow's stages, scan_en and test_mode are left free, so that the repair sees the
# shift paths' hold as well as the functional ones.
set ::clock_tree_built 1
set ::leave_scan_free 1
read_sdc $::env(WGS_SDC)
set_propagated_clock [all_clocks]
if { ![file exists $::env(WGS_ECO_SPEF)] } {
  utl::error FLW 970 "No parasitics at $::env(WGS_ECO_SPEF)."
}
read_spef $::env(WGS_ECO_SPEF)

proc eco_slack { label } {
  set setup [expr { [sta::worst_slack_cmd max] * 1e12 }]
  set hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
  set tns [expr { [sta::total_negative_slack_cmd max] * 1e12 }]
  set violators [llength [find_timing_paths -path_delay min -slack_max 0 \
                            -group_path_count 100000 -endpoint_path_count 1]]
  utl::info FLW 971 [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps on %d endpoints" \
    $label $setup $tns $hold $violators]
  return [list $setup $hold]
}
lassign [eco_slack "routed"] setup hold
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
set margin [expr { $::env(HOLD_SLACK_MARGIN) }]
if { $hold >= $margin } {
  utl::info FLW 972 "No hold repair needed."
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# REPAIR
# Fill comes out first; the cells that are left are locked, so that detailed placement moves
# only the new ones (locked fill stayed in place and no new cell found room).
set block [ord::get_db_block]
set count [llength [$block getInsts]]
remove_fillers
utl::info FLW 977 "[expr { $count - [llength [$block getInsts]] }] fill cells removed."
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
source $::env(WGS_FLOW)/scripts/grt_pre.tcl
global_route -start_incremental
# The Liberty's time unit is the picosecond, so the margin goes in as the flow's variable gives it.
set percent [expr { [info exists ::env(WGS_MAX_BUFFER_PERCENT)] ? $::env(WGS_MAX_BUFFER_PERCENT) : 20 }]
repair_timing -hold -hold_margin $margin -max_buffer_percent $percent \
  -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# TOUCHED NETS
# A new cell's nets, and the nets of a cell that changed master or place, lose their wires.
set touched [dict create]
set new 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] master location
    if { $master == [[$inst getMaster] getName] && $location == [$inst getLocation] } {
      continue
    }
    incr changed
  } else {
    incr new
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
dict for { name net } $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::info FLW 973 "$new cells added, $changed changed; wires of $removed of [dict size $touched] touched nets removed."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_hold_congestion.rpt
# The incremental global route leaves a guide on every net, and the detailed router then works
# through the whole layout (on wgs_resv, 15 GB at a fifth of its first pass, with nothing
# touched). Only the touched nets keep their guides; the others keep their wires.
set cleared 0
foreach net [$block getNets] {
  if { ![dict exists $touched [$net getName]] && [$net getGuides] != "" } {
    $net clearGuides
    incr cleared
  }
}
utl::info FLW 976 "Guides of $cleared untouched nets cleared."

# DETAILED ROUTE
# The flow's own arguments (detail_route.tcl), on the variant's reports.
set_thread_count $::env(NUM_CORES)
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_hold_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}
set violations [detailed_route_num_drvs]
if { $violations > 0 } {
  utl::error FLW 974 "ECO route left $violations violations."
}
if { ![design_is_routed] } {
  utl::error FLW 975 "ECO route left unrouted nets."
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
