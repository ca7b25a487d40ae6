# CLOCK REGIONS
# At the top the partitions cover most of the core, so the tree's taps stand off them and some
# leaf clusters hang from long wires that the tree builder's long-wire repair then buffers on
# their own: the top's registers spread over 222 ps at the slow corner, 148 ps within one
# shader-engine port's ingress registers (runs/fifth_pass.rst, the top's tree). With
# WGS_CLOCK_REGION (um), the registers on the clock net are grouped by place (sink_groups in
# clock_groups.tcl: at most WGS_CLOCK_REGION_SINKS a group, within WGS_CLOCK_REGION um either
# way), and each group gets a buffer of its own at its centre. The tree builder then builds a
# compact tree below each region buffer and one above the region buffers, the partitions' clock
# pins and the clock gates' stand-in flops, which stay on the clock net. balance_regions.tcl
# evens out the groups' arrivals after the tree. Runs after clone_gates.tcl.

set block [ord::get_db_block]
source $::env(WGS_FLOW)/scripts/clock_groups.tcl
set region_span [expr { round($::env(WGS_CLOCK_REGION) * [$block getDefUnits]) }]
set region_limit [expr { [info exists ::env(WGS_CLOCK_REGION_SINKS)]
                         ? $::env(WGS_CLOCK_REGION_SINKS) : 400 }]
set region_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set clock_port [$block findBTerm clk]
if { $clock_port == "NULL" || $region_master == "NULL" } {
  utl::error FLW 964 "clock_regions.tcl: no clock port clk or no master $::env(CTS_BUF_LIST)"
}
set clock_net [$clock_port getNet]
# The clock gates' stand-in flops stay on the clock net, each a group of its own: a gate's
# registers arrive a gate delay after the gate's leaf, so balance_regions.tcl balances each gate
# by the registers behind it.
set stand_ins [dict create]
set ::wgs_region_gates {}
if { [info exists ::wgs_gates] } {
  foreach pair $::wgs_gates {
    lassign $pair gate_name stand_in_name pin
    if { $pin == "" } {
      dict set stand_ins $stand_in_name $gate_name
    }
  }
}
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [$iterm getIoType] != "INPUT" || [[$inst getMaster] isBlock] } {
    continue
  }
  if { [dict exists $stand_ins [$inst getName]] } {
    lappend ::wgs_region_gates [dict get $stand_ins [$inst getName]]
    continue
  }
  lassign [$inst getLocation] x y
  lappend sinks [list $iterm $x $y]
}
set regions 0
foreach group [sink_groups $sinks $region_limit $region_span] {
  set name "clkregion_$regions"
  set buffer [odb::dbInst_create $block $region_master $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  wgs_move_sinks $group $net $buffer
  incr regions
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
utl::info FLW 965 "[llength $sinks] clock sinks in $regions regions of at most $region_limit sinks\
  within $::env(WGS_CLOCK_REGION) um, each with its own $::env(CTS_BUF_LIST);\
  [llength $::wgs_region_gates] clock gates on the clock net."
