source $::env(SCRIPTS_DIR)/load.tcl
if { [info exists ::env(PLATFORM_TCL)] } {
  source $::env(PLATFORM_TCL)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
read_sdc $::env(RESULTS_DIR)/5_route.sdc
set ::clock_tree_built 1
set ::leave_scan_free 0
read_sdc $::env(WGS_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
if { ![grt::have_routes] } {
  utl::error FLW 750 "The routed database has no global route to follow the edits."
}

# PARASITICS
# The route's own extraction, made in a session of its own (extract_spef.tcl): an extraction in
# this session drops the detailed router's patches from the database that is written at the
# end, and the detailed router then stopped on broken nets (DRT checkConnectivity). The rules
# and via resistances are sign-off's: on the first routed B0 they gave its worst setup slack to
# the picosecond (-95.7 ps), where the placement estimate before the route read -56.4 ps.
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(WGS_ROUTE_SPEF)

proc figures { } {
  return [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations" \
    [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::total_negative_slack_cmd max] * 1e12 }] \
    [expr { [sta::worst_slack_cmd min] * 1e12 }] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
# WGS_ROUTE_SLEW_LIMIT (ps) lowers the slew limit for this session below the library's, for
# a pass on a route that this stage has already repaired: it times one corner, with one
# extraction, where sign-off extracts each corner on its own, and wgs_resv's repaired route read
# 320.7 ps at FF on five pins where this session read them at about 305 ps (signoff-33).
if { [info exists ::env(WGS_ROUTE_SLEW_LIMIT)] } {
  set_max_transition [sta::time_sta_ui [expr { $::env(WGS_ROUTE_SLEW_LIMIT) * 1e-12 }]] [current_design]
  utl::info FLW 749 "Slew limit of this session: $::env(WGS_ROUTE_SLEW_LIMIT) ps."
}
utl::info FLW 751 "Routed database: [figures]."

# IN-PLACE SIZING
# Cells change size where they stand, and a cell that no longer fits between its neighbours
# goes back and is held, so that no cell moves and no cell is added. With WGS_ROUTE_BUFFERS = 1
# (A0 levels, which have no frozen placement) repair may also buffer, and legalization then
# makes room.
set buffering [expr { [info exists ::env(WGS_ROUTE_BUFFERS)] && $::env(WGS_ROUTE_BUFFERS) == 1 }]
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
  dict set places [$inst getName] [$inst getLocation]
}
set core [$block getCoreArea]
set held {}

proc overlaps { inst } {
  set box [$inst getBBox]
  if { [$box xMin] < [$::core xMin] || [$box xMax] > [$::core xMax] } {
    return 1
  }
  foreach other [$::block getInsts] {
    if { $other == $inst } { continue }
    set edge [$other getBBox]
    if { [$edge yMin] < [$box yMax] && [$edge yMax] > [$box yMin]
         && [$edge xMin] < [$box xMax] && [$edge xMax] > [$box xMin] } {
      return 1
    }
  }
  return 0
}

proc hold_back { inst } {
  $inst swapMaster [dict get $::masters [$inst getName]]
  set_dont_touch [get_cells [$inst getName]]
  lappend ::held [$inst getName]
}

proc vt_suffix { name } {
  regexp {_ASAP7_75t_(\w+)$} $name -> suffix
  return $suffix
}

# SLEW
# A driver whose net is over the slew limit takes the next larger cell of its function and
# threshold.
proc slew_drivers { } {
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set drivers [dict create]
  set count 0
  set unread {}
  foreach line [split $text "\n"] {
    # A port over the limit counts; an output port's net is repaired at the cell that drives it.
    if { [regexp {^([^/\s]+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $line -> port] } {
      incr count
      set bterm [$::block findBTerm [string map {\\ {}} $port]]
      if { $bterm == "NULL" } {
        utl::error FLW 997 "Slew report names the port $port, which the block lacks."
      }
      if { [$bterm getIoType] == "OUTPUT" && [$bterm getNet] != "NULL" } {
        foreach other [[$bterm getNet] getITerms] {
          if { [$other isOutputSignal] } {
            dict set drivers [[$other getInst] getName] [$other getInst]
          }
        }
      }
      continue
    }
    if { ![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $line -> name pin] } {
      if { [string match {*VIOLATED*} $line] } {
        lappend unread $line
      }
      continue
    }
    incr count
    set inst [$::block findInst $name]
    if { $inst == "NULL" } {
      set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if { $inst == "NULL" } {
      utl::error FLW 752 "Slew report names $name, which the block lacks."
    }
    set iterm [$inst findITerm $pin]
    if { [$iterm isOutputSignal] } {
      set driver $inst
    } else {
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if { [$other isOutputSignal] } { set driver [$other getInst] }
      }
    }
    if { $driver != "" } {
      dict set drivers [$driver getName] $driver
    }
  }
  if { $count != [sta::max_slew_violation_count] } {
    utl::error FLW 753 "Read $count slew violations from the report, where the timer counts [sta::max_slew_violation_count]; unread: [join $unread {; }]"
  }
  return [dict values $drivers]
}

proc larger_cell { inst } {
  set master [$inst getMaster]
  if { ![regexp {^(.+)x[0-9p]+f?_(ASAP7_75t_\w+)$} [$master getName] -> function suffix] } {
    return ""
  }
  set best ""
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      set name [$other getName]
      if { ![regexp "^[string map {+ \\+} $function]x\[0-9p\]+f?_${suffix}\$" $name]
           || [$other getWidth] <= [$master getWidth]
           || [get_property [lindex [get_lib_cells */$name] 0] dont_use] } {
        continue
      }
      if { $best == "" || [$other getWidth] < [$best getWidth] } {
        set best $other
      }
    }
  }
  return $best
}

set upsized 0
for { set round 1 } { $round <= 6 && [sta::max_slew_violation_count] > 0 } { incr round } {
  set changed 0
  foreach inst [slew_drivers] {
    if { [lsearch -exact $held [$inst getName]] >= 0 } { continue }
    set larger [larger_cell $inst]
    if { $larger == "" } { continue }
    set before [$inst getMaster]
    $inst swapMaster $larger
    if { [overlaps $inst] } {
      $inst swapMaster $before
      set_dont_touch [get_cells [$inst getName]]
      lappend held [$inst getName]
    } else {
      incr changed
    }
  }
  incr upsized $changed
  utl::info FLW 754 "Slew round $round: $changed drivers upsized. [figures]."
  if { $changed == 0 } { break }
}

# SETUP
set margin [expr { [info exists ::env(WGS_ROUTE_SETUP_MARGIN)] ? $::env(WGS_ROUTE_SETUP_MARGIN) : 0 }]
if { $buffering } {
  repair_design -slew_margin 0 -cap_margin 0
  utl::info FLW 759 "After buffering for slew and capacitance: [figures]."
  # With WGS_ROUTE_MOVE_DRIVERS = 1 a buffer or inverter whose net is still over the limit and
  # that cannot grow moves to the middle of its loads (the median of their x and of their y),
  # and legalization below places it. One with a single load moves halfway between the driver
  # of its input and that load, as a repeater: at the load itself the whole wire would pass to
  # its input net, which on the bank is an SRAM's read data pin. On wgs_resv's repaired route the completed node's decode
  # sat at one end of a 60 um column of 66 loads behind a BUFx16f that the repair had added: the
  # far loads read 300 ps here and 320.7 ps at sign-off's FF, repair_design left the net as it
  # was, and a larger driver did not change the far end's slew. The moved nets keep their old
  # extraction until they are routed, so the figures after the move still count them.
  if { [info exists ::env(WGS_ROUTE_MOVE_DRIVERS)] && $::env(WGS_ROUTE_MOVE_DRIVERS) == 1 } {
    set centred 0
    foreach inst [slew_drivers] {
      set inputs 0
      set output ""
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } { incr inputs }
        if { [$iterm isOutputSignal] } { set output $iterm }
      }
      if { $inputs != 1 || $output == "" || [$output getNet] == "NULL"
           || ([larger_cell $inst] != "" && [lsearch -exact $held [$inst getName]] < 0) } {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [[$output getNet] getITerms] {
        if { [$iterm getInst] == $inst } { continue }
        set box [[$iterm getInst] getBBox]
        lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
        lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      if { [llength $xs] == 0 || [[$output getNet] getBTerms] != "" } { continue }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set middle [expr { [llength $xs] / 2 }]
      set box [$inst getBBox]
      set x [lindex $xs $middle]
      set y [lindex $ys $middle]
      if { [llength $xs] == 1 } {
        set source ""
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
            foreach other [[$iterm getNet] getITerms] {
              if { [$other isOutputSignal] } {
                lassign [$other getAvgXY] found sx sy
                if { $found } { set source [list $sx $sy] }
              }
            }
            foreach bterm [[$iterm getNet] getBTerms] {
              set edge [$bterm getBBox]
              set source [list [expr { ([$edge xMin] + [$edge xMax]) / 2 }] \
                [expr { ([$edge yMin] + [$edge yMax]) / 2 }]]
            }
          }
        }
        if { $source != "" } {
          set x [expr { ($x + [lindex $source 0]) / 2 }]
          set y [expr { ($y + [lindex $source 1]) / 2 }]
        }
      }
      set x [expr { $x - [$box getDX] / 2 }]
      set y [expr { $y - [$box getDY] / 2 }]
      set distance [expr { (abs($x - [$box xMin]) + abs($y - [$box yMin])) / 1000.0 }]
      if { $distance < 5.0 } { continue }
      $inst setLocation $x $y
      incr centred
      utl::info FLW 748 [format "%s (%s) moves %.1f um towards the middle of its %d loads." \
        [$inst getName] [[$inst getMaster] getName] $distance [llength $xs]]
    }
    utl::info FLW 747 "$centred drivers moved to the middle of their loads. [figures]."
  }
  # Buffer removal is kept off so that the hold buffers on the SRAMs' write data stay. The slew
  # buffers above took the bank's hold from +3.7 to -10.9 ps, and the hold repair below brought
  # it to +10.0 ps on the estimate (rt-2).
  repair_timing -setup -setup_margin $margin -skip_last_gasp -skip_buffer_removal
  set hold_margin [expr { [info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0 }]
  if { [info exists ::env(WGS_HOLD_CELLS)] && $::env(WGS_HOLD_CELLS) != "" } {
    unset_dont_use [get_lib_cells $::env(WGS_HOLD_CELLS)]
  }
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $::env(DONT_USE_CELLS)
  # Legalization moves only the cells that this stage added, resized or moved: the others are
  # locked around it, so that their nets, the clock nets of the registers among them too, keep
  # their wires. Unlocked, the legalizer fell back to its wide search on wgs_resv and moved
  # seven cells beside the moved buffer (rt-12). Where the changed cells find no room among
  # locked neighbours, the neighbours are freed again and the count of moved cells says so.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $masters $name]
         && [dict get $masters $name] == [$inst getMaster]
         && [dict get $places $name] == [$inst getLocation] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set legal [expr { ![catch { detailed_placement }] || ![catch { detailed_placement -max_displacement {3000 400} }] }]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if { !$legal } {
    utl::warn FLW 996 "The changed cells found no room among locked neighbours; the neighbours move too."
    detailed_placement -max_displacement {3000 400}
  }
  utl::info FLW 756 "Setup repair with buffers, legalized: [figures]."
}
for { set round 1 } { !$buffering && $round <= 3 } { incr round } {
  repair_timing -setup -setup_margin $margin -sequence sizeup,swap,vt_swap -skip_last_gasp
  set undone 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] } {
      utl::error FLW 755 "Timing repair added $name; this stage only resizes cells."
    }
    set old [dict get $masters $name]
    if { $old != [$inst getMaster] && [[$inst getMaster] getWidth] > [$old getWidth]
         && [lsearch -exact $held $name] < 0 && [overlaps $inst] } {
      hold_back $inst
      incr undone
    }
  }
  utl::info FLW 756 "Setup round $round: $undone sizes did not fit and went back. [figures]."
  if { $undone == 0 } { break }
}

# HOLD
# A cell resized here that stands on a path now under zero hold slack goes back.
for { set round 1 } { $round <= 3 } { incr round } {
  set reverted 0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max 0] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if { $cell == "" } { continue }
      set inst [$block findInst [get_full_name $cell]]
      if { $inst == "NULL" || ![dict exists $masters [$inst getName]]
           || [dict get $masters [$inst getName]] == [$inst getMaster] } { continue }
      hold_back $inst
      incr reverted
    }
  }
  utl::info FLW 758 "Hold round $round: $reverted sizes went back. [figures]."
  if { $reverted == 0 } { break }
}
if { [llength $held] > 0 } {
  unset_dont_touch [get_cells $held]
}

# ROUTE AGAIN
# Every net on a new, moved or resized cell loses its wires, and the global router's guides lead
# the detailed route of those nets (eco_route.tcl). A cell that only changed flavour (LVT, SLVT,
# RVT) keeps its nets' wires, since the flavours share size, pins and obstructions (as in
# vt_eco.tcl). On B0 that leaves 73 nets to route in place of 174 (rt-3); the route's first two
# iterations read the same violations either way (b0-route-5), so the rule saves routing but
# did not remove the violations that b0-route-4 ended with.
proc same_layout { a b } {
  regsub {_ASAP7_75t_(L|SL|R)$} [$a getName] {} a
  regsub {_ASAP7_75t_(L|SL|R)$} [$b getName] {} b
  return [expr { $a == $b }]
}
set touched [dict create]
set resized 0
set flavoured 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $places $name] == [$inst getLocation] } {
    if { [dict get $masters $name] == [$inst getMaster] } { continue }
    if { [same_layout [dict get $masters $name] [$inst getMaster]] } {
      incr flavoured
      continue
    }
  }
  incr resized
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/route_timing_congestion.rpt
foreach net [dict values $touched] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 757 "$resized cells new, resized or moved ($upsized for slew), $flavoured of another flavour only, [llength $held] sizes held back, [dict size $touched] nets to route again. Estimate: [figures]."
write_db $::env(RESULTS_DIR)/route_timed.odb
