# THRESHOLD-VOLTAGE ECO ON THE ROUTED DATABASE
# Runs in the flow variant vt, on a copy of the base route's 5_route.odb. The setup misses that
# are left after routing are mended by swapping cells on the failing paths from LVT to their
# SLVT twins. In the platform's LEF the two flavours of a cell differ only in their implant
# layer, not in size, pins or obstructions, so no wire changes and nothing is routed again:
# the flow's fill, final report and GDS stages then run on the result as usual.
#
# Timing uses the base run's final SPEF at both corners, extracted from these same wires. A swap
# that leaves a hold path under the hold margin at the fast corner is taken back.
# The swaps aim at what sign-off times: the committed SDC alone, in func, without the flow's
# own bounds from the stage SDC (loop_margin.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
if { [info exists ::env(PLATFORM_TCL)] } {
  source $::env(PLATFORM_TCL)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
set ::leave_scan_free 0
read_sdc $::env(WGS_SDC)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
set_propagated_clock [all_clocks]
foreach corner { slow fast } {
  read_spef -corner $corner $::env(WGS_VT_SPEF)
}

# The setup slack that a swap round aims at, and the hold margin that it keeps, in ps.
set setup_target [expr { [info exists ::env(WGS_VT_SETUP_TARGET)] ? $::env(WGS_VT_SETUP_TARGET) : 5 }]
set hold_margin [expr { $::env(HOLD_SLACK_MARGIN) }]

proc vt_slack { label } {
  set setup [expr { [sta::worst_slack_cmd max] * 1e12 }]
  set hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
  set tns [expr { [sta::total_negative_slack_cmd max] * 1e12 }]
  utl::info FLW 960 [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $label $setup $tns $hold]
  return [list $setup $hold]
}

# The SLVT twin of an LVT instance, or nothing if it has none or the flow may not use it.
proc slvt_twin { inst } {
  set master [get_property [get_property $inst liberty_cell] name]
  if { ![string match *_ASAP7_75t_L $master] } {
    return ""
  }
  set twin [get_lib_cells -quiet [string range $master 0 end-1]SL]
  if { $twin == "" || [get_property [lindex $twin 0] dont_use] } {
    return ""
  }
  return [lindex $twin 0]
}

# Instances on the data part of a path, by name, from the launching register's output on; a
# path's points hold no clock pins. Ports have no instance.
array set instance {}
proc path_instances { path_end } {
  global instance
  set names {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set inst [get_cells -quiet -of_objects $pin]
    if { $inst == "" } {
      continue
    }
    set name [get_full_name $inst]
    if { [lsearch -exact $names $name] < 0 } {
      lappend names $name
      set instance($name) $inst
    }
  }
  return $names
}

lassign [vt_slack "routed"] setup hold
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1 -fields {fanout cap slew}

# Original masters of the swapped instances, to take a swap back.
array set original {}
set swapped_total 0
for { set round 1 } { $round <= 20 } { incr round } {
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max [expr { $setup_target * 1e-12 }]]
  if { [llength $ends] == 0 } {
    break
  }
  set swapped 0
  foreach path_end $ends {
    foreach name [path_instances $path_end] {
      if { [info exists original($name)] } {
        continue
      }
      set inst $instance($name)
      set twin [slvt_twin $inst]
      if { $twin == "" } {
        continue
      }
      set original($name) [get_property [get_property $inst liberty_cell] name]
      replace_cell $inst $twin
      incr swapped
    }
  }
  # Hold: take back each swap that stands on a path under the margin at the fast corner.
  set reverted 0
  set holds [find_timing_paths -path_delay min -corner fast -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max [expr { $hold_margin * 1e-12 }]]
  foreach path_end $holds {
    foreach name [path_instances $path_end] {
      if { [info exists original($name)] && $original($name) != "" } {
        replace_cell $instance($name) [lindex [get_lib_cells $original($name)] 0]
        set original($name) ""
        incr reverted
      }
    }
  }
  incr swapped_total [expr { $swapped - $reverted }]
  lassign [vt_slack "round $round: $swapped swapped, $reverted taken back"] setup hold
  if { $swapped == 0 } {
    break
  }
}
utl::info FLW 961 "$swapped_total instances swapped from LVT to SLVT."
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1

# Only the database changes; the variant keeps the base route's stage SDC.
write_db $::env(RESULTS_DIR)/5_route.odb
