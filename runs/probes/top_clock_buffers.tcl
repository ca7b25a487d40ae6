# PROBE: which buffers and inverters stand on the top's clock nets before the tree is built.
# Walks the netlist from the clock ports through every buffer and inverter (by master name) and
# prints each one that the tree builder did not make, with the net it drives and its fan-out.
# Run on any stage's database with the flow's run target, for example:
#   make -C $FLOW_HOME DESIGN_CONFIG=.../flow/wgs_top/config.mk WORK_HOME=build/wgs_top run \
#     RUN_SCRIPT=runs/probes/top_clock_buffers.tcl PROBE_ODB=3_4_place_resized.odb
# PROBE_PORTS names the clock ports (clk reg_clk by default). It fails when a clock port is missing, so a wrong database does not read as a clean one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_ODB) 2_floorplan.sdc
set block [ord::get_db_block]
set total 0
set ports [expr { [info exists ::env(PROBE_PORTS)] ? $::env(PROBE_PORTS) : {clk reg_clk} }]
foreach port $ports {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 990 "clock port $port not found in $::env(PROBE_ODB)"
  }
  set queue [list [$bterm getNet]]
  set seen [dict create]
  set found 0
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getName]] } { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![regexp {^(BUF|INV|HB|CKINV)} $master] } { continue }
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          set out_net [$out getNet]
          if { ![regexp {^(clkbuf|clkload|clkinv)} [$inst getName]] } {
            incr found
            puts [format "%-8s %-28s %-26s drives %-36s fan-out %d" $port [$inst getName] $master \
              [$out_net getName] [expr { [llength [$out_net getITerms]] - 1 }]]
          }
          lappend queue $out_net
        }
      }
    }
  }
  puts "PROBE $port: $found buffers or inverters on its clock nets that the tree builder did not make"
  incr total $found
}
puts "PROBE total $total"
