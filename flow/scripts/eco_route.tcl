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

# With WGS_ECO_ROUTE_ALL = 1 every signal net loses its wires and the design is routed again
# from the global route around the clock wiring, which stays as it was but on the clock nets that
# the ECO changed. Pin access among all the signal wires that stay stopped on DRT-1231 and then
# held 88 or 930 violations (b0-route-3 to -6). WGS_ECO_CLEAR_CLOCKS = 1 clears the clock nets too.
set clock_types [expr { [info exists ::env(WGS_ECO_CLEAR_CLOCKS)] && $::env(WGS_ECO_CLEAR_CLOCKS) == 1 ?
  {SIGNAL CLOCK} : {SIGNAL} }]
set kept_clocks 0
set cleared_clocks 0
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" && [$net getWire] != "NULL" } {
    incr kept_clocks
  }
}
if { [info exists ::env(WGS_ECO_ROUTE_ALL)] && $::env(WGS_ECO_ROUTE_ALL) == 1 } {
  set cleared 0
  foreach net [$block getNets] {
    if { [lsearch -exact $clock_types [$net getSigType]] >= 0 && [$net getWire] != "NULL" } {
      if { [$net getSigType] == "CLOCK" } {
        incr cleared_clocks
      }
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 739 "$cleared nets lose their wires; the design is routed again around\
    [expr { $kept_clocks - $cleared_clocks }] routed clock nets."
}

# DETAILED ROUTE
# Pin access can stop with DRT-1231 on a net that the patch left alone, beside a new cell. Such
# nets lose their wires as well, and the router starts again. The router can also stop in a later
# iteration with "Pin <inst>/<pin> does not have access point", when it rips up a net whose pin
# access was planned among wires that stay (b0-route-3: no cell near that pin had changed). Then
# every signal net on a cell within 2 um and one row of that instance loses its wire, so that pin
# access is planned again without them. Clock nets keep their wires here and in the retry below
# unless WGS_ECO_CLEAR_CLOCKS = 1: when the handler also cleared the clock nets near such a pin,
# the router laid three trunk nets again under their double-spacing rule and ended at 18
# violations against the supply rails and the signal wires beside them (route-33).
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
  foreach { line pin } [regexp -all -inline -line \
      {DRT-1231\] Pin (\S+) does not have access point} $messages] {
    set name [string range $pin 0 [expr { [string last / $pin] - 1 }]]
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if { $inst == "NULL" } {
      utl::error FLW 736 "No instance $name for the pin that has no access point."
    }
    set box [$inst getBBox]
    set x0 [expr { [$box xMin] - 2000 }]
    set x1 [expr { [$box xMax] + 2000 }]
    set y0 [expr { [$box yMin] - [$box getDY] }]
    set y1 [expr { [$box yMax] + [$box getDY] }]
    foreach other [$block getInsts] {
      set b [$other getBBox]
      if { [$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1 } {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [lsearch -exact $clock_types [$net getSigType]] >= 0 } {
          lappend names [$net getName]
        }
      }
    }
  }
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      if { [$net getSigType] == "CLOCK" } {
        incr cleared_clocks
      }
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
# A route that ends with violations that the router no longer mends goes again once with the
# wires of every signal net in the report cleared, clock nets too with WGS_ECO_CLEAR_CLOCKS = 1
# (b0-route-4 kept 88 from its fourth iteration to its last).
set violations [detailed_route_num_drvs]
if { $violations > 0 && $attempt < 5 } {
  set fh [open $::env(REPORTS_DIR)/b0_route_drc.rpt]
  set report [read $fh]
  close $fh
  set cleared 0
  foreach { item name } [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if { $net != "NULL" && [lsearch -exact $clock_types [$net getSigType]] >= 0
         && [$net getWire] != "NULL" } {
      if { [$net getSigType] == "CLOCK" } {
        incr cleared_clocks
      }
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  if { $cleared == 0 } {
    utl::error FLW 737 "The ECO's route left $violations violations on no wire that it may clear."
  }
  utl::warn FLW 738 "The route left $violations violations; $cleared nets in them lose their wires and the route goes again."
  detailed_route -output_drc $::env(REPORTS_DIR)/b0_route_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
}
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
utl::info FLW 741 "$cleared_clocks of $kept_clocks routed clock nets lost their wires in this route."
write_db $::env(RESULTS_DIR)/5_route.odb
