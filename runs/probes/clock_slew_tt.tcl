# PROBE: clock pins over signoff's 60 ps clock slew limit at the typical corner, with the global
# route's parasitics, on a partition's 5_1_grt.odb (WGS_PROBE_VARIANT, default base). Sign-off
# judges the routed layout; this compares clock gate settings before detailed routing. Run with
# the level's flow settings:
#   make bank-run FLOW_VARIANT=g8 RUN_SCRIPT=$PWD/runs/probes/clock_slew_tt.tcl RUN_LOG_NAME_STEM=probe_slew
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_1_grt.odb
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set pins [get_pins -hierarchical * -filter "is_clock == 1"]
set over 0
set worst 0.0
set worst_pin ""
set total 0
foreach pin $pins {
  if { [get_property $pin direction] != "input" } { continue }
  incr total
  set slew [get_property $pin slew_max]
  if { $slew == "" } { continue }
  if { $slew > 60.0 } {
    incr over
    if { $slew > $worst } { set worst $slew ; set worst_pin [get_full_name $pin] }
  }
}
puts [format "PROBE %s: %d of %d clock input pins over 60 ps at TT, worst %.1f ps at %s" \
  $::env(FLOW_VARIANT) $over $total $worst $worst_pin]
