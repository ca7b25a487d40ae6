# PROBE: slew at the five pins that sign-off read over the limit at FF (signoff-33), at both of
# the flow's corners, on the sized route (route_timed.odb of the second pass) with its extraction.
#   make -C $FLOW_HOME ... FLOW_VARIANT=vt run RUN_SCRIPT=$PWD/runs/probes/slew_corner.tcl (settings of the orfs macro in the Makefile)
source $::env(SCRIPTS_DIR)/load.tcl
if { [info exists ::env(PLATFORM_TCL)] } { source $::env(PLATFORM_TCL) }
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/route_timed.odb
read_sdc $::env(RESULTS_DIR)/5_route.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/route_slew.spef
puts "PROBE corners: {slow fast}"
foreach pin {_48043_/A2 _47472_/A2 _48105_/A2 _48144_/A2 _64067_/E place3896/A} {
  set p [get_pins $pin]
  set net [get_nets -of_objects $p]
  set drv [get_pins -of_objects $net -filter "direction == output"]
  puts "PROBE $pin net [get_full_name $net] driver [get_full_name $drv] [get_property [get_cells -of_objects $drv] ref_name]"
  foreach corner {slow fast} {
    puts "PROBE $corner"
    report_slews -corner $corner $p
  }
}
report_check_types -max_slew -violators -corner slow
report_check_types -max_slew -violators -corner fast
