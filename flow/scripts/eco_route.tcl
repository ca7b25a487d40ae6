# A scratch session that routes only the ECO's nets. The detailed router walks the whole layout
# whatever it has to route, and on wgs_resv its memory grew by about 5 GB over one pass with 19
# nets to route and every other net held (7 GB in all), so this session keeps only the windows
# around the nets to route: cells and wires elsewhere go, and obstructions close the rest of the
# die. Wires that cross a window are held as special wires. It reads the patch from DEF, as the
# router crashed on nets made special from a database. Only its DEF is kept, from which
# eco_splice.tcl takes the new wires.
if { [info exists ::env(PLATFORM_TCL)] } {
  source $::env(PLATFORM_TCL)
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/b0_patch.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

set stream [open $::env(RESULTS_DIR)/b0_patch_nets.txt]
set names [split [string trim [read $stream]] \n]
close $stream
set routed [dict create]
foreach name $names {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 730 "Net $name of the patch is not in its DEF."
  }
  dict set routed $net 1
}

# WINDOWS
# The die is cut into 5 um tiles, and a tile is open when it lies within 8 um of the box of a
# net to route.
set tile [expr { 5 * $dbu }]
set margin [expr { 8 * $dbu }]
set die [$block getDieArea]
set columns [expr { ([$die xMax] - [$die xMin] + $tile - 1) / $tile }]
set rows [expr { ([$die yMax] - [$die yMin] + $tile - 1) / $tile }]
set open [dict create]
proc tiles { x0 y0 x1 y1 } {
  global die tile columns rows
  set c0 [expr { max(0, ($x0 - [$die xMin]) / $tile) }]
  set c1 [expr { min($columns - 1, ($x1 - [$die xMin]) / $tile) }]
  set r0 [expr { max(0, ($y0 - [$die yMin]) / $tile) }]
  set r1 [expr { min($rows - 1, ($y1 - [$die yMin]) / $tile) }]
  return [list $c0 $r0 $c1 $r1]
}
proc is_open { box } {
  global open
  lassign [tiles [$box xMin] [$box yMin] [$box xMax] [$box yMax]] c0 r0 c1 r1
  for { set c $c0 } { $c <= $c1 } { incr c } {
    for { set r $r0 } { $r <= $r1 } { incr r } {
      if { [dict exists $open $c,$r] } {
        return 1
      }
    }
  }
  return 0
}
dict for { net unused } $routed {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if { [llength $xs] == 0 } {
    continue
  }
  lassign [tiles [expr { [tcl::mathfunc::min {*}$xs] - $margin }] [expr { [tcl::mathfunc::min {*}$ys] - $margin }] \
    [expr { [tcl::mathfunc::max {*}$xs] + $margin }] [expr { [tcl::mathfunc::max {*}$ys] + $margin }]] c0 r0 c1 r1
  for { set c $c0 } { $c <= $c1 } { incr c } {
    for { set r $r0 } { $r <= $r1 } { incr r } {
      dict set open $c,$r 1
    }
  }
}
utl::info FLW 731 "[dict size $routed] nets to route in [dict size $open] of [expr { $columns * $rows }] tiles."

# CUT AWAY
set cells 0
foreach inst [$block getInsts] {
  if { ![is_open [$inst getBBox]] } {
    odb::dbInst_destroy $inst
    incr cells
  }
}
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set held 0
set dropped 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![is_open $sbox] } {
          odb::dbSBox_destroy $sbox
        }
      }
    }
    continue
  }
  if { [dict exists $routed $net] } {
    continue
  }
  set wire [$net getWire]
  set shapes {}
  if { $wire != "NULL" } {
    set walk [odb::new_dbWirePathItr]
    $walk begin $wire
    while { [$walk getNextPath $path] } {
      while { [$walk getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if { [is_open $shape] } {
          if { [$shape isVia] } {
            set via [$shape getTechVia]
            if { $via == "NULL" } {
              set via [$shape getVia]
            }
            lappend shapes [list via $via {*}[$shape getViaXY]]
          } else {
            lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    odb::delete_dbWirePathItr $walk
  }
  if { [llength $shapes] == 0 } {
    odb::dbNet_destroy $net
    incr dropped
    continue
  }
  odb::dbWire_destroy $wire
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if { [lindex $shape 0] == "via" } {
      odb::dbSBox_create $swire [lindex $shape 1] [lindex $shape 2] [lindex $shape 3] NONE
    } else {
      odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
    }
  }
  $net setSpecial
  incr held
}

# The closed tiles are merged along each row and blocked on every routing layer.
set blocked 0
for { set r 0 } { $r < $rows } { incr r } {
  set start -1
  for { set c 0 } { $c <= $columns } { incr c } {
    set closed [expr { $c < $columns && ![dict exists $open $c,$r] }]
    if { $closed && $start < 0 } {
      set start $c
    } elseif { !$closed && $start >= 0 } {
      set x0 [expr { [$die xMin] + $start * $tile }]
      set x1 [expr { min([$die xMax], [$die xMin] + $c * $tile) }]
      set y0 [expr { [$die yMin] + $r * $tile }]
      set y1 [expr { min([$die yMax], $y0 + $tile) }]
      foreach layer [$tech getLayers] {
        if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] <= 6 } {
          odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
          incr blocked
        }
      }
      set start -1
    }
  }
}
utl::info FLW 732 "$cells cells and $dropped nets cut away, $held nets held, $blocked obstructions."

# ROUTE
source $::env(FASTROUTE_TCL)
source $::env(WGS_FLOW)/scripts/grt_pre.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/b0_route_congestion.rpt
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/b0_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if { $violations > 0 } {
  utl::error FLW 733 "The ECO's route left $violations violations."
}
write_def $::env(RESULTS_DIR)/b0_route.def
