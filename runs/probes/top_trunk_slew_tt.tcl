# Clock slew at the typical corner on a global-route database (RESULTS_DIR's 5_1_grt, global-route
# parasitics): the worst slew at the loads of each trunk and tap net of clock_trunk.tcl, and the
# clk pins over the 60 ps limit, with reg_clk's pins counted apart. It fails without trunk nets.
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_1_grt.odb
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_wns
set block [ord::get_db_block]

set trunk_nets 0
set worst [dict create trunk 0.0 tap 0.0]
set over [dict create trunk 0 tap 0]
foreach net [$block getNets] {
  if { ![regexp {^clk(trunk|tap)_.*_clk$} [$net getName] -> kind] } { continue }
  incr trunk_nets
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if { $slew eq "" } { continue }
    if { $slew > [dict get $worst $kind] } { dict set worst $kind $slew }
    if { $slew > 60.0 } { dict incr over $kind }
  }
}
if { $trunk_nets == 0 } {
  utl::error FLW 995 "top_trunk_slew_tt.tcl: no trunk nets"
}
set reg_clk_pins [dict create]
foreach pin [get_pins -of_objects [get_nets reg_clk]] { dict set reg_clk_pins [get_full_name $pin] 1 }
set clk_over 0
set reg_over 0
set clk_worst 0.0
set clk_worst_pin ""
foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
  if { [get_property $pin direction] != "input" } { continue }
  set slew [get_property $pin slew_max]
  if { $slew eq "" || $slew <= 60.0 } { continue }
  if { [dict exists $reg_clk_pins [get_full_name $pin]] } {
    incr reg_over
  } else {
    incr clk_over
    if { $slew > $clk_worst } { set clk_worst $slew ; set clk_worst_pin [get_full_name $pin] }
  }
}
puts [format "PROBE %s: %d trunk and tap nets; worst load slew %.1f ps on trunk nets (%d loads over 60 ps), %.1f ps on tap nets (%d)" \
  $::env(FLOW_VARIANT) $trunk_nets [dict get $worst trunk] [dict get $over trunk] [dict get $worst tap] [dict get $over tap]]
puts [format "PROBE %s: clk pins over 60 ps at TT %d, worst %.1f ps at %s; reg_clk pins over 60 ps %d" \
  $::env(FLOW_VARIANT) $clk_over $clk_worst $clk_worst_pin $reg_over]
