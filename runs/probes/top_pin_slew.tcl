# Global-route slew repair again on the top's global-route database (5_1_grt), with the design
# slew limit of flow/wgs_top/partition_slew.tcl, so that the partitions' input pins count. Reports
# the write-data pins before and after, and writes the result as WGS_PROBE_OUT. Setup repair
# is not run again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(WGS_ROOT_DIR)/flow/scripts/grt_pre.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc wr_data_report { label } {
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set failing 0
    set over 0
    set worst_slack 1e9
    set worst_slew 0.0
    set pins [get_pins $bank/wr_data*]
    if { [llength $pins] != 1024 } {
      utl::error FLW 999 "top_pin_slew.tcl: [llength $pins] wr_data pins on $bank, not 1024"
    }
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

wr_data_report before
source $::env(WGS_ROOT_DIR)/flow/wgs_top/partition_slew.tcl
puts "with the design limit: slew violations [sta::max_slew_violation_count]"
set_dont_use $::env(DONT_USE_CELLS)
repair_design -verbose -slew_margin $::env(SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
wr_data_report after
write_db $::env(RESULTS_DIR)/$::env(WGS_PROBE_OUT).odb
