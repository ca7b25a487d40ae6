source $::env(SCRIPTS_DIR)/load.tcl
if { [info exists ::env(PLATFORM_TCL)] } {
  source $::env(PLATFORM_TCL)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/b0_patch.odb
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
# Repair aims at what sign-off times: the committed SDC on top of the stage's.
set ::clock_tree_built 1
set ::leave_scan_free 0
read_sdc $::env(WGS_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
proc is_new { inst } {
  return [expr { [string match b0_eco_* [$inst getName]] || [string match spare_* [$inst getName]] }]
}
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return "NULL"
}

estimate_parasitics -placement
utl::info FLW 740 [format "Patch before timing repair: setup WNS %.1f ps, TNS %.1f ps." \
  [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::total_negative_slack_cmd max] * 1e12 }]]

source $::env(FASTROUTE_TCL)
source $::env(WGS_FLOW)/scripts/grt_pre.tcl
global_route -start_incremental
set touched [dict create]
proc touch_cell { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set ::touched [$net getName] 1
    }
  }
}

# NEW LOADS ON BUFFERED NETS
# The patch connects its cells to A0's nets as the B0 netlist names them, so a new cell can
# land on the raw output of a gate that A0's repair had buffered: on the first routed B0 an
# AND3x1 that drove one buffer in A0 drove 24 loads (598 ps slew) and the register read path
# missed by 374 ps. Each new load of such a net moves to the output of the nearest of the
# net's A0 buffers, which carries the same value.
set moved_loads 0
set rewired 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] != "SIGNAL" } { continue }
  set driver [net_driver $net]
  if { $driver == "NULL" || [is_new [$driver getInst]] } { continue }
  set buffers {}
  set new_loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { [is_new $inst] } {
      lappend new_loads $iterm
    } elseif { [string match BUF* [[$inst getMaster] getName]] } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } { lappend buffers $inst }
    }
  }
  if { [llength $buffers] == 0 || [llength $new_loads] < 2 } { continue }
  foreach iterm $new_loads {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 0
    foreach buffer $buffers {
      lassign [$buffer getLocation] bx by
      set distance [expr { abs($bx - $x) + abs($by - $y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $buffer
        set best_distance $distance
      }
    }
    set target [[$best findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $target
    dict set touched [$net getName] 1
    dict set touched [$target getName] 1
    incr moved_loads
  }
  incr rewired
}
estimate_parasitics -placement
utl::info FLW 741 [format "%d new loads moved behind A0's buffers on %d nets: setup WNS %.1f ps, TNS %.1f ps." \
  $moved_loads $rewired [expr { [sta::worst_slack_cmd max] * 1e12 }] \
  [expr { [sta::total_negative_slack_cmd max] * 1e12 }]]

# SIZING
# Sizing and threshold swaps only, so that the ECO adds no cell, and no cell of A0 moves: a
# larger cell that no longer fits between its neighbours goes back to its old size and is left
# alone in the next round. Placement parasitics read the first routed B0's worst path at
# -169 ps where its extraction gave -374 ps, so the repair aims at a margin
# (WGS_B0_SETUP_MARGIN, ps).
set margin [expr { [info exists ::env(WGS_B0_SETUP_MARGIN)] ? $::env(WGS_B0_SETUP_MARGIN) : 0 }]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
set core [$block getCoreArea]

proc overlaps { block inst } {
  set box [$inst getBBox]
  if { [$box xMin] < [$::core xMin] || [$box xMax] > [$::core xMax] } {
    return 1
  }
  foreach other [$block getInsts] {
    if { $other == $inst || [[$other getMaster] getType] == "CORE_SPACER" } { continue }
    set edge [$other getBBox]
    if { [$edge yMin] < [$box yMax] && [$edge yMax] > [$box yMin]
         && [$edge xMin] < [$box xMax] && [$edge xMax] > [$box xMin] } {
      return 1
    }
  }
  return 0
}

set reverted 0
set held {}
for { set round 1 } { $round <= 3 } { incr round } {
  repair_timing -setup -setup_margin $margin -sequence sizeup,swap,vt_swap -skip_last_gasp
  set grown {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] } {
      utl::error FLW 742 "Timing repair added $name; the B0 ECO adds cells only in its patch."
    }
    set old [dict get $masters $name]
    if { $old != [$inst getMaster] && [[$inst getMaster] getWidth] > [$old getWidth] } {
      lappend grown $inst
    }
  }
  set undone 0
  foreach inst $grown {
    if { [overlaps $block $inst] } {
      $inst swapMaster [dict get $masters [$inst getName]]
      set_dont_touch [get_cells [$inst getName]]
      lappend held [$inst getName]
      incr undone
    }
  }
  estimate_parasitics -placement
  incr reverted $undone
  utl::info FLW 743 [format "round %d: %d cells grew, %d of them did not fit and went back; setup WNS %.1f ps, TNS %.1f ps" \
    $round [llength $grown] $undone [expr { [sta::worst_slack_cmd max] * 1e12 }] \
    [expr { [sta::total_negative_slack_cmd max] * 1e12 }]]
  if { $undone == 0 } { break }
}
if { [llength $held] > 0 } {
  unset_dont_touch [get_cells $held]
}

set resized 0
foreach inst [$block getInsts] {
  if { [dict get $masters [$inst getName]] != [$inst getMaster] } {
    incr resized
    touch_cell $inst
  }
}
check_placement -verbose
utl::info FLW 745 [format "%d cells resized in place, %d sizes undone: setup WNS %.1f ps, TNS %.1f ps." \
  $resized $reverted [expr { [sta::worst_slack_cmd max] * 1e12 }] \
  [expr { [sta::total_negative_slack_cmd max] * 1e12 }]]

# ROUTE AGAIN
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/b0_timing_congestion.rpt
utl::info FLW 744 "[dict size $touched] nets to route again."
write_db $::env(RESULTS_DIR)/b0_timed.odb
