# PROBE: repair_design once more on a partition's global route (5_1_grt.odb of the base run),
# after the flow's setup and hold repair: slew violations before and after, and the setup and
# hold slack after legalization, on global-route parasitics. The database is not written.
#   make bank-run RUN_SCRIPT=$PWD/runs/probes/grt_slew_repair.tcl RUN_LOG_NAME_STEM=probe_grt_slew
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
# The flow's legalization wrapper for the global route stage (wider search on DPL-0036).
source $::env(WGS_FLOW)/scripts/grt_legalize.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
proc figures { label } {
  puts [format "PROBE %s: %d slew violations, %d capacitance, setup %.1f ps, hold %.1f ps" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }]]
}
figures "after the flow's repair"
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
figures "after repair_design"
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
figures "after legalization and incremental global route"
