# PROBE: clock arrival and hold at the top's ingress registers with placement parasitics (clock
# nets on M5, as the tree stage estimates them) and with global-route parasitics, on the top's
# 5_1_grt.odb. Run with the top's flow settings: make -C $FLOW_HOME DESIGN_CONFIG=flow/wgs_top/config.mk
# WORK_HOME=build/wgs_top run RUN_SCRIPT=runs/probes/top_hold.tcl RUN_LOG_NAME_STEM=probe_hold (fourth pass).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set regs [get_cells -quiet -regexp {u_ingress3\.record.*}]
puts "ingress3 regs [llength $regs]"
foreach mode {placement global_routing} {
  if { $mode == "placement" } { set_wire_rc -clock -layer M5 ; estimate_parasitics -placement } else { estimate_parasitics -global_routing }
  set ws [sta::worst_slack_cmd min]
  puts "MODE $mode hold WNS [expr {$ws*1e12}]"
  set clk_pins [get_pins -of_objects [lrange $regs 0 50] -filter "name==CLK"]
  set sum 0; set n 0
  foreach p $clk_pins { set a [get_property $p arrival_max_rise]; if {$a ne ""} { set sum [expr {$sum+$a}]; incr n } }
  if {$n} { puts "MODE $mode ingress3 clock arrival mean (fast+slow max) [expr {$sum/$n}] over $n" }
  report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1 -group_path_count 1
}
