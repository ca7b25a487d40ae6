set level $::env(LEVELS_LEVEL)
set out $::env(LEVELS_OUT)

read_db $::env(LEVELS_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(LEVELS_ODB) holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]

proc area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

# CELL AREA AND FLAVOURS
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set taps 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} { set macro_area [expr {$macro_area + double($width) * $height}] }
    lappend macros [list [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  # Fill and decap are both CORE SPACER in the ASAP7 LEF.
  if {![string match CORE* $type] || $type eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {$type eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}

set file [open $out w]
puts $file "level\t$level"
puts $file "dbu\t$dbu"
puts $file "core_area\t[area $core]"
puts $file "macro_area\t$macro_area"
puts $file "cell_area\t$cell_area"
puts $file "cells\t$cells"
puts $file "slvt\t$slvt"
puts $file "taps\t$taps"
foreach macro $macros { puts $file "macro\t[join $macro \t]" }
close $file
