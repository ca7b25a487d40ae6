# repair_tie_fanout runs in the floorplan step, before the SRAMs have a place, and stacks the
# ties of constant SRAM inputs off the rows at the core's edge. They are unplaced here, so that
# the global placer puts them beside their loads.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match TIE* [[$inst getMaster] getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus NONE
    incr released
  }
}
utl::info FLW 904 "Released $released tie cells to the placer."
