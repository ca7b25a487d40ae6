read_db $::env(LEVELS_ODB)
set block [ord::get_db_block]
set inst [$block findInst $::env(LEVELS_INSTANCE)]
set dbu [$block getDbUnitsPerMicron]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + round($::env(LEVELS_MOVE_UM) * $dbu)}] $y
write_db $::env(LEVELS_OUT)
