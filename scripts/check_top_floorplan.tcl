# TARGETS
set aspect_min 2.5
set aspect_max 3.5
set channel_max 12.0
set edge_max 12.0
set south_band_min 44.0
set north_strip_min 24.0
set row_order {u_bank0 u_bank1 u_resv u_bank2 u_bank3}
set row_orient {R0 R0 R0 MY MY}
set sides {
  south {se*}
  north {dsp_* reg_* clk rst_n scan_in?8? scan_in?9? scan_out?8? scan_out?9?}
  west {pt_in* scan_en test_mode scan_in?[0-3]? scan_out?[0-3]? scan_in?1[0125]? scan_out?1[0125]?}
  east {pt_out* scan_in?[4-7]? scan_out?[4-7]? scan_in?1[34]? scan_out?1[34]?}
}

# DESIGN
set odb_file [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) :
                     "$::env(RESULTS_DIR)/2_1_floorplan.odb" }]
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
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

# OUTLINE
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr { $width / $height }]
check outline [expr { $aspect >= $aspect_min && $aspect <= $aspect_max }] \
  [format "%.2f x %.2f um, %.2f:1 against %.1f to %.1f" $width $height $aspect $aspect_min $aspect_max]

# PARTITION ROW
set boxes {}
set row_ok 1
foreach name $row_order orient $row_orient {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    check partition($name) 0 "not found"
    set row_ok 0
    continue
  }
  check orientation($name) [expr { [$inst getOrient] == $orient }] "[$inst getOrient], $orient wanted"
  check fixed($name) [expr { [$inst getPlacementStatus] in {FIRM FIXED LOCKED} }] \
    [$inst getPlacementStatus]
  lappend boxes [$inst getBBox]
}
if { $row_ok } {
  set bottom [[lindex $boxes 0] yMin]
  set top [[lindex $boxes 0] yMax]
  set aligned 1
  foreach box $boxes {
    if { [$box yMin] != $bottom || [$box yMax] != $top } {
      set aligned 0
    }
  }
  check row $aligned "the five partitions stand in one row, west to east in the planned order"
  for { set i 1 } { $i < [llength $boxes] } { incr i } {
    set gap [um [expr { [[lindex $boxes $i] xMin] - [[lindex $boxes [expr { $i - 1 }]] xMax] }]]
    check channel([lindex $row_order [expr { $i - 1 }]],[lindex $row_order $i]) \
      [expr { $gap > 0 && $gap <= $channel_max + 1e-6 }] [format "%.3f um" $gap]
  }
  set west_edge [um [expr { [[lindex $boxes 0] xMin] - [$die xMin] }]]
  set east_edge [um [expr { [$die xMax] - [[lindex $boxes end] xMax] }]]
  check die_edges [expr { $west_edge >= 0 && $east_edge >= 0 && $west_edge <= $edge_max &&
                           $east_edge <= $edge_max }] \
    [format "%.2f um west and %.2f um east of the row" $west_edge $east_edge]
  set south_band [um [expr { $bottom - [$die yMin] }]]
  set north_strip [um [expr { [$die yMax] - $top }]]
  check south_band [expr { $south_band >= $south_band_min }] [format "%.2f um" $south_band]
  check north_strip [expr { $north_strip >= $north_strip_min }] [format "%.2f um" $north_strip]
}

# PIN SIDES
set misplaced 0
set ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  incr ports
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set side $edge
      }
    }
  }
  set bpins [$bterm getBPins]
  set box [expr { $bpins == "" ? "" : [lindex [[lindex $bpins 0] getBoxes] 0] }]
  if { $box == "" || $side == "" } {
    incr misplaced
    puts "  $name: [expr { $box == "" ? "not placed" : "no side given" }]"
    continue
  }
  set on_side [switch $side {
    north { expr { [$box yMax] == [$die yMax] } }
    south { expr { [$box yMin] == [$die yMin] } }
    west { expr { [$box xMin] == [$die xMin] } }
    east { expr { [$box xMax] == [$die xMax] } }
  }]
  if { !$on_side } {
    incr misplaced
    if { $misplaced <= 5 } {
      puts "  $name is not on the $side edge"
    }
  }
  if { $name == "clk" } {
    set offset [expr { abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2) }]
    check clock_pin [expr { $side == "north" && $offset <= $dbu }] \
      [format "%.3f um from the north edge centre" [um $offset]]
  }
  # Shader-engine port k enters under u_bank<k>, and lane k leaves above it.
  if { $row_ok && ([regexp {^se(\d)_} $name -> lane] || [regexp {^dsp_rec_data\[(\d+)\]} $name -> bit]) } {
    if { [info exists bit] } {
      set lane [expr { $bit / 256 }]
      unset bit
    }
    set bank_box [[$block findInst u_bank$lane] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    if { $x < [$bank_box xMin] || $x > [$bank_box xMax] } {
      incr misplaced
      if { $misplaced <= 5 } {
        puts "  $name is not beside u_bank$lane"
      }
    }
  }
}
check pin_sides [expr { $misplaced == 0 && $ports > 0 }] "$misplaced of $ports ports off their edge"

if { $failures > 0 } {
  utl::error FLW 990 "$failures top floorplan checks failed"
}
puts "top floorplan: every check passed"
