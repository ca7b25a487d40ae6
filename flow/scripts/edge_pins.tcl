proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread the ports, west to east, over the M5 tracks of the north or south die edge between
# x_lo and x_hi (um).
proc place_edge_pins { side names x_lo x_hi } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set y [expr { $side == "north" ? [$die yMax] : [$die yMin] } / double($dbu)]

  set layer [[ord::get_db_tech] findLayer M5]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
  set origin [expr { $origin / double($dbu) }]
  set pitch [expr { $step / double($dbu) }]

  set slot [expr { ($x_hi - $x_lo) / [llength $names] }]
  if { $slot < 2 * $pitch } {
    utl::error FLW 901 "[llength $names] pins do not fit between $x_lo and $x_hi on the $side edge."
  }

  set index 0
  foreach name $names {
    set x [expr { $x_lo + ($index + 0.5) * $slot }]
    set x [expr { $origin + round(($x - $origin) / $pitch) * $pitch }]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.144} \
      -force_to_die_boundary
    incr index
  }
}

proc place_clock_pin { name } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer M5]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
  set centre [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set x [expr { ($origin + round(($centre - $origin) / double($step)) * $step) / double($dbu) }]
  place_pin -pin_name $name -layer M5 -location [list $x [expr { [$die yMax] / double($dbu) }]] \
    -pin_size {0.024 0.144} -force_to_die_boundary
  return $x
}
