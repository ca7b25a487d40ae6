# CLOCK GATES
# One ICG drives a whole write buffer entry (265 flops). The tree builder puts clock gates on
# its macro tree, builds a gated tree of four levels below each, and balances the two trees
# coarsely, so a gate ended up clocked about 250 ps before the flops that drive its enable.
# Instead, each gate with more than WGS_GATE_SINKS sinks is cloned, one clone for each group of
# nearby sinks, and every gate takes an ICGx4 that drives its group directly. While the tree is
# built, a plain flop stands at each gate's place on the gate's clock net, so that the tree
# builder balances it with the other registers; gate_clocks.tcl then hands its leaf to the gate.
# Clones share the gate's enable, test enable and clock nets, so the function is unchanged.
# With WGS_GATE_SPAN (um), a group is also split while its sinks spread wider or taller than
# that: wgs_resv's gates cloned to 8 sinks still left 37 clock pins over the slew limit, at
# clones whose 8 flops lay far apart (signoff-9).

set block [ord::get_db_block]
set limit $::env(WGS_GATE_SINKS)
set span [expr { [info exists ::env(WGS_GATE_SPAN)]
                 ? round($::env(WGS_GATE_SPAN) * [$block getDefUnits]) : 1000000000 }]

source $::env(WGS_FLOW)/scripts/clock_groups.tcl

set gates 0
set clones 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated == "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [sink_groups $sinks $limit $span]
  if { [llength $groups] <= 1 } {
    continue
  }
  incr gates
  set inputs {}
  foreach pin {CLK ENA SE} {
    lappend inputs $pin [[$inst findITerm $pin] getNet]
  }
  set xs 0
  set ys 0
  foreach entry [lindex $groups 0] {
    incr xs [lindex $entry 1]
    incr ys [lindex $entry 2]
  }
  $inst setLocation [expr { $xs / [llength [lindex $groups 0]] }] [expr { $ys / [llength [lindex $groups 0]] }]
  foreach group [lrange $groups 1 end] {
    set name "[$inst getName]_clone$clones"
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    foreach {pin net} $inputs {
      [$clone findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    wgs_move_sinks $group $net $clone
    incr clones
  }
}
# GATE SIZE AND STAND-IN FLOPS
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set stand_in_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set ::wgs_gates {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  $inst swapMaster $gate_master
  set clock [[$inst findITerm CLK] getNet]
  set stand_in [odb::dbInst_create $block $stand_in_master "[$inst getName]_stand_in"]
  lassign [$inst getLocation] x y
  $stand_in setLocation $x $y
  $stand_in setPlacementStatus PLACED
  [$stand_in findITerm CLK] connect $clock
  [$inst findITerm CLK] disconnect
  lappend ::wgs_gates [list [$inst getName] [$stand_in getName]]
}
# SRAM CLOCK PINS
# The tree builder puts SRAMs on its macro tree with the clock gates, and balanced the bank's
# register tree against it with nine delay buffers at the root, while a wire of 160 ps reached
# the SRAMs (signoff help closing: hang the SRAMs' clock pins on the register tree). With
# WGS_SRAM_STAND_INS, a flop stands beside each SRAM's clock pin while the tree is built, and the
# SRAM then takes its leaf like a gate.
set srams 0
if { [info exists ::env(WGS_SRAM_STAND_INS)] && $::env(WGS_SRAM_STAND_INS) } {
  foreach inst [$block getInsts] {
    if { ![string match fakeram* [[$inst getMaster] getName]] } {
      continue
    }
    set pin [$inst findITerm clk]
    set clock [$pin getNet]
    if { $clock == "NULL" } {
      continue
    }
    # Beside the pin, just outside the macro's edge on the pin's side.
    set pin_box [$pin getBBox]
    set macro_box [$inst getBBox]
    set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set gap [expr { 3 * [$block getDefUnits] }]
    if { [$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax] } {
      set x [expr { [$macro_box xMin] - $gap }]
    } else {
      set x [expr { [$macro_box xMax] + $gap }]
    }
    set stand_in [odb::dbInst_create $block $stand_in_master "[$inst getName]_clk_stand_in"]
    $stand_in setLocation $x $y
    $stand_in setPlacementStatus PLACED
    [$stand_in findITerm CLK] connect $clock
    $pin disconnect
    lappend ::wgs_gates [list [$inst getName] [$stand_in getName] clk]
    incr srams
  }
}

# ENABLE NETS
# Every clone hangs on its gate's enable and test enable, so a write buffer entry's enable net
# reached about 40 clones across the bank's middle band with no buffer: after the tree the bank
# read -791.8 ps on those enables, and setup repair stopped at -118.7 ps. The nets are repaired
# for slew, capacitance and fanout here, while placement's estimate still stands.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper

# The grid's connection rules live in the floorplan's session, so they are given again here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
utl::info FLW 960 "Cloned $gates clock gates into $clones more, at most $limit sinks each\
  [expr { $span < 1000000000 ? "within [expr { $span / [$block getDefUnits] }] um" : "" }];\
  [expr { [llength $::wgs_gates] - $srams }] gates and $srams SRAMs stand aside while the tree is built."
