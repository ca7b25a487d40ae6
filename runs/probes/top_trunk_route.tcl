# The top's clock trunk nets on a global-route database: loads, spread, the layers of their
# route guides, and the wire delay and slew at their loads with placement and with global-route
# parasitics. Writes nothing. WGS_PROBE_ODB names the database (default 5_1_grt).
source $::env(SCRIPTS_DIR)/load.tcl
set stem [expr { [info exists ::env(WGS_PROBE_ODB)] ? $::env(WGS_PROBE_ODB) : "5_1_grt" }]
load_design $stem.odb $stem.sdc
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [ord::get_db_tech]
puts [format "clock layers %s to %s, signal layers %s to %s" \
  [[$tech findRoutingLayer [$block getMinLayerForClock]] getName] \
  [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName] \
  [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] \
  [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]]
set_propagated_clock [all_clocks]

# Worst wire delay and slew from a net's driver to its loads, with the current parasitics.
proc trunk_wire { net } {
  set driver [$net getFirstOutput]
  set source [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set start [get_property $source arrival_max_rise]
  set delay 0.0
  set slew 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" } { continue }
    set delay [expr { max($delay, $arrival - $start) }]
    set slew [expr { max($slew, [get_property $pin slew_max]) }]
  }
  return [list $delay $slew]
}

set nets {}
foreach net [$block getNets] {
  if { [regexp {^clktrunk_.*_clk$} [$net getName]] } {
    lappend nets $net
  }
}
if { [llength $nets] == 0 } {
  utl::error FLW 998 "top_trunk_route.tcl: no clock trunk nets in $stem"
}
set nets [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $nets]

estimate_parasitics -placement
set placed [dict create]
foreach net $nets {
  dict set placed [$net getName] [trunk_wire $net]
}
estimate_parasitics -global_routing

puts "net loads span_x span_y hpwl | placement: wire slew | global route: wire slew | guide um M2 M3 M4 M5 M6 M7"
foreach net $nets {
  set xs {}
  set ys {}
  set loads 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
    if { [$iterm isInputSignal] } { incr loads }
  }
  set span_x [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu) }]
  set span_y [expr { ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  set layers [dict create M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if { ![dict exists $layers $layer] } { continue }
    set length [expr { max([$box dx], [$box dy]) / double($dbu) }]
    dict set layers $layer [expr { [dict get $layers $layer] + $length }]
  }
  lassign [dict get $placed [$net getName]] placed_wire placed_slew
  lassign [trunk_wire $net] routed_wire routed_slew
  puts [format "%-30s %3d %6.1f %6.1f %6.1f | %6.1f %6.1f | %6.1f %6.1f | %s" [$net getName] $loads \
    $span_x $span_y [expr { $span_x + $span_y }] $placed_wire $placed_slew $routed_wire \
    $routed_slew [join [lmap value [dict values $layers] { format %6.1f $value }] " "]]
}
report_net -digits 2 clktrunk_u_bank2_south_clk
