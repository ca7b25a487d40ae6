# The patch's database, or a routed one whose edits have global routes only (WGS_ECO_ROUTE_IN).
if { [info exists ::env(WGS_ECO_ROUTE_IN)] } {
  read_db $::env(RESULTS_DIR)/$::env(WGS_ECO_ROUTE_IN)
} else {
  read_db $::env(RESULTS_DIR)/b0_timed.odb
}
set block [ord::get_db_block]
if { ![grt::have_routes] } {
  utl::error FLW 730 "The patched database has no global route."
}
set_thread_count $::env(NUM_CORES)

# DETAILED ROUTE
# Pin access can stop with DRT-1231 on a net that the patch left alone, beside a new cell. Such
# nets lose their wires as well, and the router starts again.
set attempt 1
while { 1 } {
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/b0_route_drc.rpt -verbose 1 } code]
  set messages [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set names {}
  foreach { line name } [regexp -all -inline -line \
      {DRT-1231\] No preferred access point found for pin on net (\S+)\.$} $messages] {
    lappend names $name
  }
  set cleared 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  if { $code != "DRT-1231" || $cleared == 0 || $attempt == 5 } {
    utl::error FLW 731 "Detailed route stopped with $code in attempt $attempt, $cleared wires cleared."
  }
  utl::warn FLW 732 "Attempt $attempt stopped with DRT-1231; $cleared more nets lose their wires."
  incr attempt
}
set violations [detailed_route_num_drvs]
if { $violations > 0 } {
  utl::error FLW 733 "The ECO's route left $violations violations."
}

# ANTENNAS
# A diode goes in beside the gate and only the diodes move, as in the patch's placement.
for { set round 1 } { [check_antennas] && $round <= 3 } { incr round } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set inserted [repair_antennas]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if { !$inserted } {
    break
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/b0_route_drc.rpt -verbose 1
}
if { [check_antennas -report_file $::env(REPORTS_DIR)/b0_antennas.log] } {
  utl::error FLW 734 "Antenna violations are left after the ECO's route."
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
if { ![design_is_routed] } {
  utl::error FLW 735 "Nets are left unrouted after the ECO's route."
}
write_db $::env(RESULTS_DIR)/5_route.odb
