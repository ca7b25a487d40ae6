set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]

# SRAMS
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram7_128x64" } {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if { [llength $srams] != 2 } {
  utl::error FLW 902 "Expected 2 fakeram7_128x64, found [llength $srams]."
}

set master [[$block findInst [lindex $srams 0]] getMaster]
set width [expr { [$master getWidth] / double($dbu) }]
set height [expr { [$master getHeight] / double($dbu) }]

# One SRAM at each end, flush with the core's corners, pins (left edge in R0) facing inward.
# Both sit against the north edge, where the descriptor that reads them leaves, and leave the
# full width of the south band to the commit and report logic.
# place_macro moves a macro to the nearest M4 track, which can push it past the core's top
# edge, so the height is rounded down to a track here.
set layer [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
set pitch [expr { $step / double($dbu) }]
set top [expr { floor(($core_y1 - $height) / $pitch) * $pitch }]
place_macro -macro_name [lindex $srams 0] -location [list $core_x0 $top] -orientation MY
place_macro -macro_name [lindex $srams 1] -location [list [expr { $core_x1 - $width }] $top] \
  -orientation R0
