read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    puts "[$inst getName] turned R180"
    break
  }
}
write_db $::env(RESULTS_DIR)/3_place_bad.odb
