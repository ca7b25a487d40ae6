# TARGETS
set targets {
  wgs_bank {
    utilization 45.0
    macro fakeram7_64x256
    macros 8
    channel 20.0
    south {wr_* rcmd_* cfg_*}
    north {rd_* rel_* clk rst_n scan_* test_mode}
  }
  wgs_resv {
    utilization 46.0
    macro fakeram7_128x64
    macros 2
    channel 20.0
    south {cmt_* rcmd_*}
    north {rel_* req_* grant_* cpl_* desc_* credit_* cfg_* clk rst_n scan_* test_mode}
  }
}

# Clock tree, hold and routing repair still add to the placed cell area. This is the growth we
# allow for between detailed placement and the end of the flow.
set growth_after_place 0.05

set groups {utilization macros keep_out pins scan layers}
if { [info exists ::env(CHECK_GROUPS)] } {
  set groups $::env(CHECK_GROUPS)
}

# DESIGN
set design $::env(DESIGN_NAME)
set target [dict get $targets $design]
set odb_file [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) :
                     "$::env(RESULTS_DIR)/3_place.odb" }]
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc check { name ok detail } {
  upvar 1 failures failures
  if { $ok } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um { value } {
  upvar 1 dbu dbu
  return [expr { $value / double($dbu) }]
}

# CELL AREA
set core [$block getCoreArea]
set die [$block getDieArea]

set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master getType] == "BLOCK" } {
    lappend macros $inst
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
  }
}

# UTILIZATION
if { "utilization" in $groups } {
  set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
  set utilization [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]
  set projected [expr { $utilization * (1.0 + $growth_after_place) }]
  set goal [dict get $target utilization]
  check utilization [expr { abs($projected - $goal) <= 1.5 }] [format \
    "%.1f%% placed (%.0f um2 of cells over %.0f um2), %.1f%% projected, target %.1f%%" \
    $utilization $cell_area [expr { $core_area - $macro_area }] $projected $goal]
}

# MACROS
if { "macros" in $groups } {
  set count 0
  foreach inst $macros {
    if { [[$inst getMaster] getName] == [dict get $target macro] } {
      incr count
    }
  }
  check macro_count [expr { $count == [dict get $target macros] && $count == [llength $macros] }] \
    "$count of [llength $macros] macros are [dict get $target macro]"

  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    check orientation($name) [expr { $orient == "R0" || $orient == "MY" }] $orient
    check fixed($name) [expr { [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER} }] \
      [$inst getPlacementStatus]
    check inside_core($name) [expr { [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
      [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax] }] \
      [format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]

    # The pins are on the left edge in R0 and MX and on the right edge in MY and R180. That
    # edge must face a channel at least as wide as the target, clear of other macros and inside
    # the core.
    set reach [expr { round([dict get $target channel] * $dbu) }]
    if { $orient in {MY R180} } {
      set x0 [$box xMax]
      set x1 [expr { [$box xMax] + $reach }]
    } else {
      set x0 [expr { [$box xMin] - $reach }]
      set x1 [$box xMin]
    }
    set clear [expr { $x0 >= [$core xMin] && $x1 <= [$core xMax] }]
    foreach other $macros {
      set other_box [$other getBBox]
      if { $other != $inst && [$other_box xMin] < $x1 && [$other_box xMax] > $x0 &&
           [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] } {
        set clear 0
      }
    }
    check pins_face_channel($name) $clear [format "%.1f um in front of the pin edge" \
      [dict get $target channel]]

    foreach other $macros {
      if { $other == $inst } { continue }
      set other_box [$other getBBox]
      if { [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
           [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] } {
        check overlap($name) 0 "overlaps [$other getName]"
      }
    }
  }
}

# KEEP-OUTS
if { "keep_out" in $groups } {
  set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
  set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
  set intruders 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } { continue }
    set box [$inst getBBox]
    foreach macro $macros {
      set keep_out [$macro getBBox]
      if { [$box xMin] < [$keep_out xMax] + $halo_x && [$box xMax] > [$keep_out xMin] - $halo_x &&
           [$box yMin] < [$keep_out yMax] + $halo_y && [$box yMax] > [$keep_out yMin] - $halo_y } {
        incr intruders
        if { $intruders <= 5 } {
          puts "  [$inst getName] lies within the keep-out of [$macro getName]"
        }
      }
    }
  }
  check keep_out [expr { $intruders == 0 }] \
    "$intruders cells within $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um of a macro"
}

# PIN SIDES
if { "pins" in $groups } {
  set misplaced 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } { continue }
    set side ""
    foreach edge {south north} {
      foreach pattern [dict get $target $edge] {
        if { [string match $pattern $name] } {
          set side $edge
        }
      }
    }
    set boxes [lmap bpin [$bterm getBPins] { lindex [$bpin getBoxes] 0 }]
    set box [lindex $boxes 0]
    if { $box == "" || $side == "" } {
      incr misplaced
      puts "  $name: [expr { $box == "" ? "not placed" : "no side given" }]"
      continue
    }
    if { ($side == "north" && [$box yMax] != [$die yMax]) ||
         ($side == "south" && [$box yMin] != [$die yMin]) } {
      incr misplaced
      if { $misplaced <= 5 } {
        puts "  $name is not on the $side edge"
      }
    }
    if { [[$box getTechLayer] getName] ni {M4 M5 M6} } {
      incr misplaced
      puts "  $name is on [[$box getTechLayer] getName]"
    }
    if { $name == "clk" } {
      set offset [expr { abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2) }]
      check clock_pin [expr { $side == "north" && $offset <= $dbu }] \
        [format "%.3f um from the north edge centre" [um $offset]]
    }
  }
  check pin_sides [expr { $misplaced == 0 }] "$misplaced ports off their edge or layer"
}

# SCAN CHAINS
if { "scan" in $groups } {
  # Follow each chain from scan_in[k] through SI and QN, across any buffer or inverter that repair
  # put in, until it reaches scan_out[k].
  proc next_loads { net } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDFH* $master] && $pin == "SI" } {
        lappend loads [list flop $inst]
      } elseif { [regexp {^(BUF|INV|HB)} $master] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend loads {*}[next_loads [$out getNet]]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend loads [list port [$bterm getName]]
      }
    }
    return $loads
  }

  set scan_flops 0
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      incr scan_flops
    }
  }
  set other_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isSequential] && ![string match SDFH* [$master getName]] &&
         ![string match ICG* [$master getName]] && [$master getType] != "BLOCK" } {
      incr other_flops
    }
  }
  check scan_coverage [expr { $other_flops == 0 }] "$scan_flops scan flops, $other_flops flops without scan"

  set visited [dict create]
  foreach k {0 1} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set end ""
    set ok 1
    while { $net != "NULL" } {
      set loads [next_loads $net]
      set flops [lsearch -all -inline -index 0 $loads flop]
      set ports [lsearch -all -inline -index 0 $loads port]
      if { [llength $flops] == 1 && [llength $ports] == 0 } {
        set flop [lindex $flops 0 1]
        if { [dict exists $visited [$flop getName]] } {
          set ok 0
          set end "a loop at [$flop getName]"
          break
        }
        dict set visited [$flop getName] $k
        incr length
        set last $flop
        set net [[$flop findITerm QN] getNet]
      } elseif { [llength $flops] == 0 && [llength $ports] == 1 } {
        set end [lindex $ports 0 1]
        break
      } else {
        set ok 0
        set end "a fork into [llength $flops] flops and [llength $ports] ports"
        break
      }
    }
    if { $length > 0 && [string match *stage1* [$last getName]] } {
      set ok 0
      set end "$end, after a synchronizer's first stage"
    }
    check chain($k) [expr { $ok && $end == "scan_out\[$k\]" }] "$length flops, ends at $end"
  }
  check chains_cover [expr { [dict size $visited] == $scan_flops }] \
    "[dict size $visited] of $scan_flops scan flops are on a chain"

  # Each SE must reach scan_en through buffers only. The answer is kept for every net on the
  # way, since thousands of flops share each net.
  set enables 0
  set scan_enable [[$block findBTerm scan_en] getNet]
  set reaches [dict create $scan_enable 1]
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
    set path {}
    set net [[$inst findITerm SE] getNet]
    while { $net != "NULL" && ![dict exists $reaches $net] } {
      lappend path $net
      set driver [$net getFirstOutput]
      if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
        set net "NULL"
      } else {
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
    set ok [expr { $net != "NULL" && [dict get $reaches $net] }]
    foreach visited $path {
      dict set reaches $visited $ok
    }
    if { !$ok } {
      incr enables
    }
  }
  check scan_enable [expr { $enables == 0 }] "$enables scan flops with SE not on scan_en"
}

# ROUTING LAYERS
if { "layers" in $groups } {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] == "ROUTING" } {
      lappend layers [$layer getName]
    }
  }
  set low [lsearch $layers $::env(MIN_ROUTING_LAYER)]
  set high [lsearch $layers $::env(MAX_ROUTING_LAYER)]
  check routing_layers [expr { $low >= [lsearch $layers M1] && $high == [lsearch $layers M6] }] \
    "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

  set supply_pins {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} } { continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
  set supply_pins [lsort -unique $supply_pins]
  check supply_pins [expr { $supply_pins == "M6" }] "supply pins on [join $supply_pins {, }]"
}

if { $failures > 0 } {
  puts "check_floorplan: $failures failed on $odb_file"
  exit 1
}
puts "check_floorplan: all passed on $odb_file"
