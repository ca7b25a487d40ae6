# The top's tree stage up to the balance chains, on its placed database, with the clock trunk
# (flow/wgs_top/clock_trunk.tcl). Reports the groups' mean arrivals and writes nothing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set ::env(WGS_CLOCK_TRUNK) $::env(WGS_ROOT_DIR)/flow/wgs_top/clock_trunk.tcl
set ::env(WGS_TRUNK_BUF) BUFx16f_ASAP7_75t_L
if { ![info exists ::env(WGS_TRUNK_BUILD)] } { set ::env(WGS_TRUNK_BUILD) regions }
source $::env(WGS_ROOT_DIR)/flow/scripts/cts_pre.tcl
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS)
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
if { [info exists ::wgs_gates] } {
  source $::env(WGS_ROOT_DIR)/flow/scripts/gate_clocks.tcl
}
source $::env(WGS_ROOT_DIR)/flow/scripts/balance_regions.tcl
report_clock_min_period
