set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]

# SRAMS
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram7_64x256" } {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if { [llength $srams] != 8 } {
  utl::error FLW 902 "Expected 8 fakeram7_64x256, found [llength $srams]."
}

set master [[$block findInst [lindex $srams 0]] getMaster]
set width [expr { [$master getWidth] / double($dbu) }]
set height [expr { [$master getHeight] / double($dbu) }]

# SRAM COLUMNS
# Four columns with their pins (left edge in R0) facing two logic channels. The middle two
# columns stand back to back, and the outer two are flush with the core so that no short
# rows are left beside them.
set channel [expr { ($core_x1 - $core_x0 - 4 * $width) / 2 }]
set column_x [list $core_x0 [expr { $core_x0 + $width + $channel }] \
  [expr { $core_x0 + 2 * $width + $channel }] [expr { $core_x1 - $width }]]
set column_orient {MY R0 MY R0}

# SRAM ROWS
# The band below holds the input registers and the write buffer, about two thirds of the
# logic. The read path takes the band above.
set south_band [expr { $::env(WGS_SOUTH_BAND_ROWS) * 0.27 }]
set row_y [list [expr { $core_y0 + $south_band }] [expr { $core_y0 + $south_band + $height }]]

utl::info FLW 903 [format "SRAM channels %.2f um, south band %.2f um" $channel $south_band]

foreach name $srams index {0 1 2 3 4 5 6 7} {
  set column [expr { $index % 4 }]
  set row [expr { $index / 4 }]
  place_macro -macro_name $name \
    -location [list [lindex $column_x $column] [lindex $row_y $row]] \
    -orientation [lindex $column_orient $column]
}
