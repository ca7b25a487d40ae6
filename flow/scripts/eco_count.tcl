# Cells added, removed, resized and moved by the ECO against the start database, by name. Fill,
# taps and other cells without signal pins are left out. Each of added and moved must stay
# within WGS_ECO_LIMIT.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(WGS_ECO_START)
set start [[$start_db getChip] getBlock]

proc logic_cells { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        dict set cells [$inst getName] $inst
        break
      }
    }
  }
  return $cells
}
set before [logic_cells $start]
set after [logic_cells $block]

set added {}
set removed {}
set resized {}
set moved {}
set spares {}
dict for { name inst } $after {
  if { ![dict exists $before $name] } {
    lappend added $name
    continue
  }
  set old [dict get $before $name]
  if { [[$old getMaster] getName] != [[$inst getMaster] getName] } {
    lappend resized $name
  }
  if { [$old getLocation] != [$inst getLocation] || [$old getOrient] != [$inst getOrient] } {
    lappend moved $name
  }
  if { [string match spare_* $name] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL"
           && ![string match spare_*_low [[$iterm getNet] getName]] } {
        lappend spares $name
        break
      }
    }
  }
}
dict for { name inst } $before {
  if { ![dict exists $after $name] } {
    lappend removed $name
  }
}

set limit $::env(WGS_ECO_LIMIT)
set report [open $::env(REPORTS_DIR)/b0_count.rpt w]
foreach { label names } [list added $added removed $removed resized $resized moved $moved \
                           "spares taken" $spares] {
  set line [format "%-13s %5d" "cells $label" [llength $names]]
  puts $report $line
  utl::info FLW 760 $line
}
puts $report ""
foreach { label names } [list added $added removed $removed moved $moved "spares taken" $spares] {
  puts $report "$label: [lsort $names]"
}
close $report
if { [llength $added] > $limit || [llength $moved] > $limit } {
  utl::error FLW 761 "[llength $added] cells added and [llength $moved] moved, against at most $limit each."
}
