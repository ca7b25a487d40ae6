read_db $::env(LEVELS_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set count $::env(LEVELS_HOLD_CELLS)

# A chain of hold-named buffers in front of one flop's D pin, inside the level.
foreach inst [$block getInsts] {
  set d [$inst findITerm D]
  if {$d ne "NULL" && [$d getNet] ne "NULL" && [[$d getNet] getBTerms] eq ""} break
}
set net [$d getNet]
$d disconnect
for {set i 0} {$i < $count} {incr i} {
  set buffer [odb::dbInst_create $block $master "holdbad$i"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "holdbad${i}_net"]
  [$buffer findITerm Y] connect $net
}
$d connect $net
puts "$count hold-named buffers in front of [$inst getName]/D"
write_db $::env(LEVELS_OUT)
