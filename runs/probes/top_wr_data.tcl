# The shared write-data nets from u_steer to the four banks' wr_data pins on a global-route
# database: setup slack and slew at each bank's pins, and for the worst bits the last driver,
# its distance to each pin it drives and the layers of the net's guides. Writes nothing.
# WGS_PROBE_ODB names the database (default 5_1_grt).
source $::env(SCRIPTS_DIR)/load.tcl
set stem [expr { [info exists ::env(WGS_PROBE_ODB)] ? $::env(WGS_PROBE_ODB) : "5_1_grt" }]
load_design $stem.odb $stem.sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# PER BANK
set worst {}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set pins [get_pins $bank/wr_data*]
  if { [llength $pins] != 1024 } {
    utl::error FLW 999 "top_wr_data.tcl: [llength $pins] wr_data pins on $bank, not 1024"
  }
  set failing 0
  set worst_slack 1e9
  set worst_slew 0.0
  set over 0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    set slew [get_property $pin slew_max]
    if { $slack < 0 } { incr failing }
    if { $slew > 320.0 } { incr over }
    set worst_slack [expr { min($worst_slack, $slack) }]
    set worst_slew [expr { max($worst_slew, $slew) }]
    lappend worst [list [get_full_name $pin] $slack $slew]
  }
  puts [format "%s: %d wr_data pins, %d under 0 ps slack, worst %.1f ps; %d over 320 ps slew, worst %.1f ps" \
    $bank [llength $pins] $failing $worst_slack $over $worst_slew]
}

# WORST PINS
puts "pin slack slew | driver (x um) | pins on the net: name x distance | guides M2 M3 M4 M5 M6 M7"
foreach entry [lrange [lsort -real -index 1 $worst] 0 9] {
  lassign $entry name slack slew
  lassign [split $name /] inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] ok dx dy
  set loads {}
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } { continue }
    lassign [$load getAvgXY] ok lx ly
    lappend loads [format "%s/%s %.1f %.1f" [[$load getInst] getName] [[$load getMTerm] getName] \
      [expr { $lx / double($dbu) }] [expr { (abs($lx - $dx) + abs($ly - $dy)) / double($dbu) }]]
  }
  set layers [dict create M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if { [dict exists $layers $layer] } {
      dict set layers $layer [expr { [dict get $layers $layer] + max([$box dx], [$box dy]) / double($dbu) }]
    }
  }
  puts [format "%s %.1f %.1f | %s %s (%.1f) | %s | %s" $name $slack $slew [[$driver getInst] getName] \
    [[[$driver getInst] getMaster] getName] [expr { $dx / double($dbu) }] [join $loads ", "] \
    [join [lmap value [dict values $layers] { format %.1f $value }] " "]]
}
