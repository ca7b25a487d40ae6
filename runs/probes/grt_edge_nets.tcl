# Global route of one partition's north- and south-edge nets alone, with the partition moved by
# WGS_SHIFT dbu in y and its master typed CORE (WGS_CORE=1) or left BLOCK.
# WGS_ODB=<top 4_cts.odb> WGS_SHIFT=-192 WGS_CORE=1 WGS_OUT=<folder> openroad -exit grt_edge_nets.tcl
read_db $::env(WGS_ODB)
set block [ord::get_db_block]
set inst [$block findInst u_bank1]

# EDGE NETS
set keep {}
foreach iterm [$inst getITerms] {
  set net [$iterm getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL"} continue
  set box [$iterm getBBox]
  if {[$box yMin] > [[$inst getBBox] yMax] - 1000 || [$box yMax] < [[$inst getBBox] yMin] + 1000} {
    dict set keep [$net getName] 1
  }
}
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {![dict exists $keep [$net getName]]} {
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "kept [dict size $keep] nets, removed $removed"

# MOVE
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setLocation [lindex $location 0] [expr {[lindex $location 1] + $::env(WGS_SHIFT)}]
$inst setPlacementStatus FIRM
set box [$inst getBBox]
puts "u_bank1 y [$box yMin] to [$box yMax]"

# ROUTE
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M7 0.10
set_routing_layers -signal M2-M7 -clock M2-M7
if {$::env(WGS_CORE)} {
  [$inst getMaster] setType CORE
}
set_thread_count 2
global_route -allow_congestion -congestion_report_file $::env(WGS_OUT)/congestion.rpt -verbose
