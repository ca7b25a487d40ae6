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

# RESERVATION LOOP
# With WGS_VT_LOOP_MARGIN (ps), the loop's free counts are bounded that far under the period, so
# that the swaps keep the specification's margin on the loop as well (B0, whose route left the
# loop at 96 ps while the committed SDC passed).
if { [info exists ::env(WGS_VT_LOOP_MARGIN)] && $::env(WGS_VT_LOOP_MARGIN) != "" } {
  set loop_ends [get_cells -regexp {u_ledger\.free\[.*}]
  if { [llength $loop_ends] == 0 } {
    utl::error FLW 964 "No u_ledger.free register to bound."
  }
  set loop_bound [expr { [get_property [get_clocks clk] period] - $::env(WGS_VT_LOOP_MARGIN) }]
  set_max_delay $loop_bound -to $loop_ends
  utl::info FLW 965 "Reservation loop: bound of $loop_bound ps on [llength $loop_ends] free-count registers."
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
    # Cells that an ECO holds (B0's) keep their masters.
    if { [[sta::sta_to_db_inst $inst] isDoNotTouch] } {
      continue
    }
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
    -slack_max $setup_target]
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
    -endpoint_path_count 1 -slack_max $hold_margin]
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

# HOLD PASS
# With WGS_VT_HOLD = 1, cells on the data part of each path under the hold margin at the fast
# corner go one flavour slower: SLVT to LVT, and LVT to RVT. RVT is not offered to synthesis or
# repair (DONT_USE_CELLS), but its cells have the same LEF as their LVT twins but for the
# implant, so the swap, like the setup pass's, changes no wire. Sign-off times hold in both
# modes, so hold is read with the ports in WGS_VT_FREE_PORTS (scan_en and test_mode) free, which
# shows the functional and the shift paths at once. Setup is read in func, with those ports
# held low again (free, they put shift paths at the functional period: -1,215 ps on wgs_resv),
# and a hold swap that stands on a path that misses setup at the slow corner is taken back.
# find_timing_paths takes its slack bound in the Liberty's unit, the picosecond.
proc slower_twin { inst } {
  set master [get_property [get_property $inst liberty_cell] name]
  if { [string match *_ASAP7_75t_SL $master] } {
    set twin [get_lib_cells -quiet [string range $master 0 end-2]L]
    if { $twin == "" || [get_property [lindex $twin 0] dont_use] } {
      return ""
    }
  } elseif { [string match *_ASAP7_75t_L $master] } {
    set twin [get_lib_cells -quiet [string range $master 0 end-1]R]
  } else {
    return ""
  }
  if { $twin == "" } {
    return ""
  }
  return [lindex $twin 0]
}

proc scan_ports { free } {
  if { [info exists ::env(WGS_VT_FREE_PORTS)] && $::env(WGS_VT_FREE_PORTS) != "" } {
    set ports [get_ports $::env(WGS_VT_FREE_PORTS)]
    if { $free } {
      unset_case_analysis $ports
    } else {
      set_case_analysis 0 $ports
    }
  }
}

proc hold_slack { label } {
  set setup [expr { [sta::worst_slack_cmd max] * 1e12 }]
  set tns [expr { [sta::total_negative_slack_cmd max] * 1e12 }]
  scan_ports 1
  set hold [expr { [sta::worst_slack_cmd min] * 1e12 }]
  set count [llength [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  scan_ports 0
  utl::info FLW 963 [format "%s: setup WNS %.1f ps, TNS %.1f ps (func); hold WNS %.1f ps on %d endpoints (scan ports free)" \
    $label $setup $tns $hold $count]
  return $hold
}

if { [info exists ::env(WGS_VT_HOLD)] && $::env(WGS_VT_HOLD) } {
  hold_slack "hold pass"
  array set held {}
  set held_total 0
  for { set round 1 } { $round <= 10 } { incr round } {
    scan_ports 1
    # A report searches paths again and frees the ends found before it, so it comes first.
    if { $round == 1 } {
      report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
    }
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $hold_margin]
    set swapped 0
    foreach path_end $ends {
      foreach name [path_instances $path_end] {
        if { [info exists held($name)] } {
          continue
        }
        set inst $instance($name)
        set twin [slower_twin $inst]
        if { $twin == "" } {
          continue
        }
        set held($name) [get_property [get_property $inst liberty_cell] name]
        replace_cell $inst $twin
        incr swapped
      }
    }
    scan_ports 0
    set reverted 0
    set misses [find_timing_paths -path_delay max -corner slow -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max 0]
    foreach path_end $misses {
      foreach name [path_instances $path_end] {
        if { [info exists held($name)] && $held($name) != "" } {
          replace_cell $instance($name) [lindex [get_lib_cells $held($name)] 0]
          set held($name) ""
          incr reverted
        }
      }
    }
    incr held_total [expr { $swapped - $reverted }]
    hold_slack "hold round $round: $swapped swapped, $reverted taken back"
    if { $swapped == 0 } {
      break
    }
  }
  utl::info FLW 962 "$held_total instances swapped one flavour slower for hold."
  scan_ports 1
  report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
  scan_ports 0
}

# Only the database changes; the variant keeps the base route's stage SDC.
write_db $::env(RESULTS_DIR)/5_route.odb
