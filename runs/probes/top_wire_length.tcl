# The global route's repair once more on a global-route database (WGS_PROBE_ODB, default
# 5_1_grt) with a maximum wire length (WGS_PROBE_WIRE, um), then setup repair as the flow runs
# it. Reports the write-data pins, setup and slew before and after, and writes the result as
# WGS_PROBE_OUT.
source $::env(SCRIPTS_DIR)/load.tcl
set stem [expr { [info exists ::env(WGS_PROBE_ODB)] ? $::env(WGS_PROBE_ODB) : "5_1_grt" }]
load_design $stem.odb $stem.sdc
source $::env(WGS_ROOT_DIR)/flow/scripts/grt_pre.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)

proc wire_report { label } {
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set pins [get_pins $bank/wr_data*]
    if { [llength $pins] != 1024 } {
      utl::error FLW 999 "top_wire_length.tcl: [llength $pins] wr_data pins on $bank, not 1024"
    }
    set failing 0
    set over 0
    set worst_slack 1e9
    set worst_slew 0.0
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      set slew [get_property $pin slew_max]
      if { $slack < 0 } { incr failing }
      if { $slew > 320.0 } { incr over }
      set worst_slack [expr { min($worst_slack, $slack) }]
      set worst_slew [expr { max($worst_slew, $slew) }]
    }
    puts [format "%s %s: wr_data worst slack %.1f ps, %d under zero; worst slew %.1f ps, %d over 320 ps" \
      $label $bank $worst_slack $failing $worst_slew $over]
  }
  report_wns
  report_tns
  puts "$label: setup violations [sta::endpoint_violation_count max], slew violations\
    [sta::max_slew_violation_count]"
}

wire_report before
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -max_wire_length $::env(WGS_PROBE_WIRE)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
wire_report "after repair_design"
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
wire_report "after repair_timing"
write_db $::env(RESULTS_DIR)/$::env(WGS_PROBE_OUT).odb
