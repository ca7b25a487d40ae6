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
# The write buffer and the read path sit in a band between the two rows, so that every SRAM's
# 520 pins reach their logic without crossing the other row. A narrow band along the south edge
# keeps the lane input registers, and the upper row stands flush with the core's north edge.
# With both rows' logic in one band along the south edge, about 2,600 nets crossed the rows and
# the global route could not clear its overflow.
set core_y1 [expr { [$core yMax] / double($dbu) }]
set south_band [expr { $::env(WGS_SOUTH_BAND_ROWS) * 0.27 }]
set upper_rows [expr { int(($core_y1 - $core_y0 - $height) / 0.27) }]
set row_y [list [expr { $core_y0 + $south_band }] [expr { $core_y0 + $upper_rows * 0.27 }]]
set middle_band [expr { [lindex $row_y 1] - [lindex $row_y 0] - $height }]

utl::info FLW 903 [format "SRAM channels %.2f um, south band %.2f um, middle band %.2f um" \
  $channel $south_band $middle_band]

# SLOTS
# Slot s is column s % 4 of row s / 4, so slots 0, 1, 4 and 5 face the western channel. The
# write buffer's bus b feeds SRAMs b, b + 3 and b + 6, so buses 0 and 1 each keep to one
# channel, and each lower pair shares one bus. WGS_SRAM_SLOTS gives the SRAM of each slot.
set slots [expr { [info exists ::env(WGS_SRAM_SLOTS)] ? $::env(WGS_SRAM_SLOTS) : {0 1 2 3 4 5 6 7} }]
foreach sram $slots index {0 1 2 3 4 5 6 7} {
  set name [lindex $srams $sram]
  set column [expr { $index % 4 }]
  set row [expr { $index / 4 }]
  place_macro -macro_name $name \
    -location [list [lindex $column_x $column] [lindex $row_y $row]] \
    -orientation [lindex $column_orient $column]
}
