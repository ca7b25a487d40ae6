# HOLD AGAINST THE ROUTED CLOCK
# Sourced by the top's cts_post.tcl, which runs it around the repair after the tree.
#
# The tree stage estimates clock wires from placement. On the top, the global route took some
# branches of the tree round the partitions, and the registers behind them were clocked up to
# 63 ps later than the estimate: hold at the shader-engine inputs moved from +25.5 to -58.7 ps
# (runs/probes/top_clock_path.tcl, fourth pass). Hold repair at global route, which would see
# it, took about 13 s an endpoint on the top (grt-14).
#
# So the tree is routed globally once here, and every endpoint's hold slack is read with the
# global route's parasitics and with placement's. Where the route makes an endpoint worse, its
# register's clock pin gets that much more hold uncertainty, and repair then works with
# placement's parasitics as usual. The uncertainties are removed after repair, before the stage
# writes its SDC. The stage's own global route is redone in full at the next stage.

# Hold slack of each endpoint under 200 ps, by name, with the pin itself: names hold brackets,
# which patterns would read as character classes.
proc wgs_hold_slacks { } {
  set result [dict create]
  foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max 200] {
    set pin [get_property $end endpoint]
    dict set result [get_full_name $pin] [list [get_property $end slack] $pin]
  }
  return $result
}

proc wgs_hold_from_route { } {
  # The global route as the next stage runs it (grt_pre.tcl): the layers' reserves, and the
  # partitions typed CORE for the route so that M7 over them serves.
  if { [info exists ::env(WGS_LAYER_ADJUSTMENTS)] } {
    foreach { layer adjustment } $::env(WGS_LAYER_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  set retyped {}
  if { [info exists ::env(WGS_GRT_PARTITIONS_AS_CELLS)] && $::env(WGS_GRT_PARTITIONS_AS_CELLS) } {
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if { [$master getType] == "BLOCK" && [string match wgs_* [$master getName]]
           && $master ni $retyped } {
        $master setType CORE
        lappend retyped $master
      }
    }
  }
  set failed [catch { global_route -congestion_iterations 30 } message]
  foreach master $retyped {
    $master setType BLOCK
  }
  if { $failed } {
    error "hold_from_route: global route failed: $message"
  }

  estimate_parasitics -global_routing
  set routed [wgs_hold_slacks]
  estimate_parasitics -placement
  set placed [wgs_hold_slacks]
  if { [dict size $routed] == 0 || [dict size $placed] == 0 } {
    error "hold_from_route: no hold paths read ([dict size $routed] routed, [dict size $placed] placed)"
  }

  # The worst loss of each capturing register, over its data and scan inputs.
  set loss [dict create]
  set clock_pin [dict create]
  set worse 0
  dict for { name entry } $routed {
    lassign $entry slack pin
    set before [expr { [dict exists $placed $name] ? [lindex [dict get $placed $name] 0] : 200.0 }]
    set delta [expr { $before - $slack }]
    if { $delta <= 1.0 } { continue }
    incr worse
    set inst [get_cells -of_objects $pin]
    set clocks [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
    if { [llength $clocks] != 1 } { continue }
    set key [get_full_name $clocks]
    dict set clock_pin $key $clocks
    if { ![dict exists $loss $key] || [dict get $loss $key] < $delta } {
      dict set loss $key $delta
    }
  }

  # A pin's own uncertainty replaces the clock's for both checks, so both are given: the SDC's
  # values (WGS_SETUP_UNCERTAINTY, WGS_HOLD_UNCERTAINTY), and the loss on top for hold.
  set setup $::env(WGS_SETUP_UNCERTAINTY)
  set hold $::env(WGS_HOLD_UNCERTAINTY)
  set largest 0.0
  set ::wgs_routed_hold_pins {}
  dict for { key delta } $loss {
    set pin [dict get $clock_pin $key]
    set_clock_uncertainty -setup $setup $pin
    set_clock_uncertainty -hold [expr { $hold + $delta }] $pin
    lappend ::wgs_routed_hold_pins $pin
    set largest [expr { max($largest, $delta) }]
  }
  utl::info FLW 984 [format "Hold against the routed clock: %d of %d endpoints worse after the global route, %d registers given up to %.1f ps more hold uncertainty." \
    $worse [dict size $routed] [dict size $loss] $largest]
  report_worst_slack -min
}

proc wgs_hold_from_route_clear { } {
  if { ![info exists ::wgs_routed_hold_pins] } { return }
  foreach pin $::wgs_routed_hold_pins {
    unset_clock_uncertainty -setup -hold $pin
  }
  utl::info FLW 985 "[llength $::wgs_routed_hold_pins] clock pins' extra hold uncertainty removed."
}
