# LAYER ADJUSTMENTS
# The platform holds back 25% of every layer for the detailed router. A level can give a layer
# that serves no pin access a smaller reserve (WGS_LAYER_ADJUSTMENTS: layer and share, in pairs).
# Region adjustments over the macros were tried first: they lowered the capacity over an SRAM
# instead of raising it.
if { [info exists ::env(WGS_LAYER_ADJUSTMENTS)] } {
  foreach { layer adjustment } $::env(WGS_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
    utl::info FLW 980 "$layer keeps $adjustment of its tracks back."
  }
}

# PARTITIONS OVER THE TOP
# The global router blocks every layer over a BLOCK master, M7 included, which the top owns over
# the partitions: with u_resv a BLOCK, two nets whose ends lie 96 um apart across it took 312 and
# 293 um around it; with the same master typed CORE they took 114 and 104 um, over it on M7.
# Their obstructions (M1 to M6) block the same layers either way. With WGS_GRT_PARTITIONS_AS_CELLS
# the partitions' masters are typed CORE for the full global route only and BLOCK again at once,
# before repair, detailed placement and the detailed router see them.
if { [info exists ::env(WGS_GRT_PARTITIONS_AS_CELLS)] && $::env(WGS_GRT_PARTITIONS_AS_CELLS) } {
  rename global_route wgs_global_route
  proc global_route { args } {
    if { "-start_incremental" in $args || "-end_incremental" in $args } {
      return [wgs_global_route {*}$args]
    }
    set retyped {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if { [$master getType] == "BLOCK" && [string match wgs_* [$master getName]]
           && $master ni $retyped } {
        $master setType CORE
        lappend retyped $master
      }
    }
    utl::info FLW 982 "[llength $retyped] partition masters typed CORE for the global route."
    set result [catch { wgs_global_route {*}$args } message options]
    foreach master $retyped {
      $master setType BLOCK
    }
    return -options $options $message
  }
}

# SETUP-ONLY REPAIR
# With WGS_GRT_REPAIR = setup, the flow's repair after global route mends setup and leaves hold
# to the tree stage's repair and the routed database.
if { [info exists ::env(WGS_GRT_REPAIR)] && $::env(WGS_GRT_REPAIR) == "setup" } {
  rename repair_timing wgs_repair_timing
  proc repair_timing { args } {
    if { "-setup" ni $args && "-hold" ni $args } {
      set args [linsert $args 0 -setup]
      utl::info FLW 983 "Repair after global route: setup only."
    }
    return [wgs_repair_timing {*}$args]
  }
}
