# PROBE: a clock buffer of its own beside each SRAM's clock pin, driven from the net that the
# SRAM hangs on now (one buffer above a register leaf), on a partition's 4_cts.odb. Prints each
# SRAM's clock slew and arrival, and the worst setup (slow corner) and hold (fast corner) slack
# into the SRAMs' inputs and from their clock, before and after, on placement parasitics. The
# database is not written.
#   make bank-run RUN_SCRIPT=$PWD/runs/probes/sram_clock_buffer.tcl RUN_LOG_NAME_STEM=probe_sram_buf
# WGS_PROBE_BUF names the buffer (default BUFx12_ASAP7_75t_L).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDefUnits]
set buf_name BUFx12_ASAP7_75t_L
if { [info exists ::env(WGS_PROBE_BUF)] } {
  set buf_name $::env(WGS_PROBE_BUF)
}
set master [[ord::get_db] findMaster $buf_name]
if { $master == "NULL" } {
  error "PROBE: no master $buf_name"
}

set srams {}
foreach inst [$block getInsts] {
  if { [string match fakeram* [[$inst getMaster] getName]] } {
    lappend srams $inst
  }
}
if { [llength $srams] == 0 } {
  error "PROBE: no SRAM in the design"
}

proc worst { args } {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if { [llength $ends] == 0 } {
    return "none"
  }
  return [format "%.1f ps" [get_property [lindex $ends 0] slack]]
}

proc report_srams { label } {
  global srams
  estimate_parasitics -placement
  set inputs {}
  set clocks {}
  foreach inst $srams {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set name [get_property $pin lib_pin_name]
      if { $name == "clk" } {
        lappend clocks $pin
      } elseif { [get_property $pin direction] == "input" } {
        lappend inputs $pin
      }
    }
  }
  foreach pin $clocks {
    puts [format "PROBE %s %s: slew %.1f ps, arrival %.1f ps" $label [get_full_name $pin] \
      [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
  }
  puts "PROBE $label: setup into the SRAMs [worst -to $inputs -path_delay max -corner slow],\
    hold into them [worst -to $inputs -path_delay min -corner fast],\
    setup from them [worst -from $clocks -path_delay max -corner slow],\
    hold from them [worst -from $clocks -path_delay min -corner fast],\
    worst setup [worst -path_delay max -corner slow], worst hold [worst -path_delay min -corner fast]"
}

report_srams before

foreach inst $srams {
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set pin_box [$pin getBBox]
  set macro_box [$inst getBBox]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set gap [expr { 3 * $units }]
  if { [$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax] } {
    set x [expr { [$macro_box xMin] - $gap }]
  } else {
    set x [expr { [$macro_box xMax] + $gap }]
  }
  set buffer [odb::dbInst_create $block $master "[$inst getName]_clkbuf"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block "[$inst getName]_clk"]
  $new_net setSigType CLOCK
  $pin disconnect
  $pin connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
}
detailed_placement
report_srams after
