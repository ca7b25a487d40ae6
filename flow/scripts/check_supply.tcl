# SUPPLY NETS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/2_4_${net}_unconnected.rpt
}

# SRAM SUPPLY PINS
# check_power_grid counts a macro as reached through any one of its pin shapes. Each SRAM
# supply pin is a row of separate M4 bars, so every bar must carry a via from the M5 straps.
set block [ord::get_db_block]
set failures 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } { continue }
  set box [$inst getBBox]
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    set landings {}
    foreach swire [[$iterm getNet] getSWires] {
      foreach shape [$swire getWires] {
        if { ![$shape isVia] || [$shape xMax] < [$box xMin] || [$shape xMin] > [$box xMax] ||
             [$shape yMax] < [$box yMin] || [$shape yMin] > [$box yMax] } {
          continue
        }
        set via [$shape getBlockVia]
        set bottom [expr { $via == "NULL" ? [[$shape getTechVia] getBottomLayer] : [$via getBottomLayer] }]
        if { [$bottom getName] == "M4" } {
          lappend landings [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    set bars 0
    set reached 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if { [$layer getName] != "M4" } { continue }
      incr bars
      foreach landing $landings {
        lassign $landing x0 y0 x1 y1
        if { $x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin] } {
          incr reached
          break
        }
      }
    }
    if { $reached < $bars } {
      incr failures
      utl::warn FLW 911 "[$inst getName] $pin: [expr { $bars - $reached }] of $bars bars without a via."
    } else {
      utl::info FLW 910 "[$inst getName] $pin: all $bars bars reach the grid, [llength $landings] vias."
    }
  }
}
if { $failures > 0 } {
  utl::error FLW 912 "$failures SRAM supply pins do not reach the grid."
}
