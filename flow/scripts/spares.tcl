# SPARE CELLS
# The specification's late changes need spare cells in every partition, placed after global
# placement, so that an ECO adds or moves at most 300 cells and new flops join existing clock
# leaves and scan chains. Groups stand on a grid over the core, clear of the macros. Each group
# has a tie cell that holds every spare input low; the gates are dont_touch, so that repair
# neither sizes nor removes them. Every fourth group also has a scan flop on the clock root net,
# which the tree builder then puts on a leaf and the stitcher puts on a chain. Flops stay free
# of dont_touch, which would stop the tree builder.
#
# WGS_SPARE_GRID is "columns rows". Spare instances are named spare_<group>_<cell>.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
lassign $::env(WGS_SPARE_GRID) spare_columns spare_rows

set spare_gates {INVx2 BUFx2 NAND2x2 NAND2x2 NOR2x1 NOR2x1 AND2x2 OR2x2 AO22x1 AOI22x1 OAI22x1 XOR2x1}
set spare_vt L

set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    # two rows and a few sites of clearance around each macro
    set pad [expr { int(2.0 * $dbu) }]
    lappend macro_boxes [list [expr { [$box xMin] - $pad }] [expr { [$box yMin] - $pad }] \
      [expr { [$box xMax] + $pad }] [expr { [$box yMax] + $pad }]]
  }
}
proc spare_clear { x y boxes } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 0
    }
  }
  return 1
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [buffered_input_net scan_en]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$spare_vt]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_$spare_vt]

set held {}
set groups 0
set gates 0
set flops 0
for { set column 0 } { $column < $spare_columns } { incr column } {
  for { set row 0 } { $row < $spare_rows } { incr row } {
    set x [expr { [$core xMin] + int(($column + 0.5) * [$core dx] / $spare_columns) }]
    set y [expr { [$core yMin] + int(($row + 0.5) * [$core dy] / $spare_rows) }]
    # a grid point over a macro moves to the nearest clear point along its row
    set step [expr { int(2.0 * $dbu) }]
    set moved 0
    while { ![spare_clear $x $y $macro_boxes] && $moved < [$core dx] } {
      set x [expr { $x + $step }]
      if { $x > [$core xMax] } {
        set x [$core xMin]
      }
      incr moved $step
    }
    if { ![spare_clear $x $y $macro_boxes] } {
      continue
    }
    set group [format "spare_%d_%d" $column $row]
    set tie [odb::dbInst_create $block $tie_master ${group}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block ${group}_low]
    [$tie findITerm L] connect $tie_net
    set index 0
    foreach gate $spare_gates {
      set inst [odb::dbInst_create $block [$db findMaster ${gate}_ASAP7_75t_$spare_vt] ${group}_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $tie_net
        }
      }
      lappend held $inst
      incr index
      incr gates
    }
    if { $groups % 4 == 0 } {
      set flop [odb::dbInst_create $block $flop_master ${group}_flop]
      $flop setLocation $x $y
      $flop setPlacementStatus PLACED
      [$flop findITerm D] connect $tie_net
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm SE] connect $scan_enable
      incr flops
    }
    lappend held $tie
    $tie_net setDoNotTouch 1
    incr groups
  }
}
# The grid's connection rules live in the floorplan's session, so they are given again here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
# Set only now: a dont_touch instance takes no supply connection.
foreach inst $held {
  $inst setDoNotTouch 1
}
utl::info FLW 940 "Placed $groups spare groups: $gates gates and $flops scan flops."
if { $groups == 0 } {
  utl::error FLW 941 "No spare group found room on the core."
}
