# SLEW REPAIR AFTER TIMING REPAIR
# The flow repairs slew, then setup and hold, on the global route's parasitics. Setup repair
# leaves long two-pin nets behind weak drivers: the bank's global route (grt-34) ended with 176
# pins over the slew limit, the worst 940.9 ps at the end of 73 um behind an AO32x1 and most
# others behind BUFx2 over 78 to 103 um (runs/probes/slew_nets.tcl). A second repair_design on
# that database cleared every one of them with 237 buffers and 38 resized cells, and setup went
# from -29.1 to -24.2 ps with hold unchanged (runs/probes/grt_slew_repair.tcl). It runs here,
# where the flow's hook after its global route stage stands, before the database is written;
# the stage's own report was written before it, so the figures after it are in this message.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
# The level's legalization wrapper (grt_legalize.tcl) widens the search on DPL-0036.
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
utl::info FLW 989 [format "After the second slew repair: %d slew and %d capacitance violations,\
  setup %.1f ps, hold %.1f ps." [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [expr { [sta::worst_slack_cmd max] * 1e12 }] \
  [expr { [sta::worst_slack_cmd min] * 1e12 }]]
