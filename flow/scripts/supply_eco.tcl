# SUPPLY PINS OF LATE CELLS
# Cells added after the floorplan by our own hooks (spares, clock gate clones) were tied to the
# supply nets only where the hook repeated the grid's connection rules. This stage ties them on
# the final database. Their rails are already drawn, so the layout does not change.
# A dont_touch instance takes no new connection, so the spares are released for the moment.
read_db $::env(WGS_ECO_IN)
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr open
    }
  }
}
if { $open > 0 } {
  utl::error FLW 980 "$open supply pins still open."
}
write_db $::env(WGS_ECO_OUT)
utl::info FLW 981 "Every supply pin is on its net."
