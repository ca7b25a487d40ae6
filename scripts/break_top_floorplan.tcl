read_db $::env(RESULTS_DIR)/2_1_floorplan.odb
set block [ord::get_db_block]

# u_bank3 moves 6 um east, which opens its channel to about 18 um.
set inst [$block findInst u_bank3]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr { $x + 6 * [$block getDefUnits] }] $y
$inst setPlacementStatus LOCKED
puts "u_bank3 moved 6 um east"
write_db $::env(RESULTS_DIR)/2_1_floorplan_bad.odb
