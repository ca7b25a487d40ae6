# SETUP REPAIR
# As in the partitions: setup repair with the ideal clock, then legalization. It buffers the long
# wires that stitching leaves, such as a scan output's.
source $::env(WGS_FLOW)/scripts/place_repair.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [file join $::env(REPORTS_DIR) 3_place_timing.rpt]

# SLACK
# The partitions are timed by whatever views config.mk picked, stand-ins included.
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set wns [expr {[sta::worst_slack_scene $slow max] * 1e12}]
set tns [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}]
set hold [expr {[sta::worst_slack_scene $fast min] * 1e12}]
utl::info FLW 921 [format "after detailed placement: slow WNS %.1f ps, TNS %.1f ps, fast hold WNS %.1f ps" \
  $wns $tns $hold]

set out [open $report w]
puts $out [format "slow setup WNS %.1f ps\nslow setup TNS %.1f ps\nfast hold WNS %.1f ps\n" $wns $tns $hold]
puts $out "views: $::env(ADDITIONAL_LEFS)\n"

# CELLS
set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match BUF* $master]} {
    incr buffers
  }
}
puts $out "cells after placement: $cells, of which buffers: $buffers\n"

# PASS-THROUGH STAGES
foreach stage {u_pt_stage1 u_pt_stage2} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match "$stage.*" [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs [expr {$x / double($dbu)}]
      lappend ys [expr {$y / double($dbu)}]
    }
  }
  if {$xs eq {}} continue
  set line [format "%s: %d registers in x %.1f to %.1f, y %.1f to %.1f um" $stage [llength $xs] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  utl::info FLW 922 $line
  puts $out $line
}
close $out

# WORST PATHS
set partitions [get_cells -filter "ref_name =~ wgs_*"]
set partition_pins [get_pins -of_objects $partitions]
set top_registers {}
foreach cell [all_registers -cells] {
  if {![string match wgs_* [get_property $cell ref_name]]} {
    lappend top_registers $cell
  }
}
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $report
foreach {label from to} [list \
    "top registers" $top_registers $top_registers \
    "inputs" [all_inputs] {} \
    "outputs" {} [all_outputs] \
    "into partitions" {} $partition_pins \
    "out of partitions" $partition_pins {}] {
  set args {}
  if {$from ne {}} { lappend args -from $from }
  if {$to ne {}} { lappend args -to $to }
  set out [open $report a]
  puts $out "\n==== worst path: $label"
  close $out
  report_checks -scenes slow -path_delay max {*}$args -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
}

# BOXES FOR THE PICTURE
# Combinational cells lose their module in flat synthesis, so registers are sorted by module and the
# rest by kind.
set out [open [file join $::env(RESULTS_DIR) 3_place.boxes] w]
set die [$block getDieArea]
puts $out [format "die - %d %d %d %d" [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind partition
  } elseif {[string match TAPCELL* [$master getName]]} {
    continue
  } elseif {[$master isSequential]} {
    set kind logic
    foreach {prefix module} {u_ingress* ingress u_steer.* steer u_dispatch.* dispatch u_egress.* egress
                             u_pt_stage* passthrough u_regif.* config u_cfg.* config u_reset.* config} {
      if {[string match $prefix $name]} {
        set kind $module
        break
      }
    }
  } elseif {[string match BUF* [$master getName]]} {
    set kind buffer
  } else {
    set kind logic
  }
  puts $out [format "%s %s %d %d %d %d" $kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out [format "pin %s %d %d %d %d" [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
close $out
