set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# PARTITIONS
set banks {}
set resv {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    wgs_bank { lappend banks [$inst getName] }
    wgs_resv { lappend resv [$inst getName] }
  }
}
set banks [lsort $banks]
if {[llength $banks] != 4 || [llength $resv] != 1} {
  utl::error FLW 901 "expected four wgs_bank and one wgs_resv, found [llength $banks] and [llength $resv]"
}

# PARTITION ROW
# u_bank0, u_bank1, u_resv, u_bank2 and u_bank3 stand west to east above the south band, with
# equal channels and what is left at the die edges. The eastern banks are mirrored, so that every
# bank has its read-out reports at the end nearer u_resv. Channels are asked for at 11.97 um,
# because place_macro moves a mirrored bank onto the M5 tracks and would otherwise open its
# channel to 12.024 um. The row stands at 52 um or a little above, 0.378 um into one of the global
# router's 0.57 um tiles (0.192 um, four M4 and three M6 pitches, below a tile edge). The
# partitions are 287 tiles tall, so the north edge lies as far into its tile. On a tile edge, or
# 0.03 um past one, the global route kept overflow in the tiles under the north edge at the
# record-output and report pins (grt-23, grt-26). With one bank's edge nets alone it kept a
# total overflow of 623 there with the bank's master typed CORE, as the full route types it
# (grt_pre.tcl), none with it typed BLOCK, and none with the bank 0.27 or 0.192 um lower
# (probe grt-29).
set channel 11.97
set router_tile 0.57
set row_y [expr {ceil(52.0 / $router_tile - 1e-6) * $router_tile - 0.192}]
set row [list [lindex $banks 0] [lindex $banks 1] $resv [lindex $banks 2] [lindex $banks 3]]
set row_width [expr {4 * $channel}]
foreach name $row {
  set row_width [expr {$row_width + [[[$block findInst $name] getMaster] getWidth] / double($dbu)}]
}
set margin [expr {($die_width - $row_width) / 2}]
if {$margin < 2.0} {
  utl::error FLW 902 [format "the partition row of %.2f um overruns the die" $row_width]
}

set x $margin
foreach name $row orient {R0 R0 R0 MY MY} {
  place_macro -macro_name $name -location [list $x $row_y] -orientation $orient
  set x [expr {$x + [[[$block findInst $name] getMaster] getWidth] / double($dbu) + $channel}]
}

set resv_inst [$block findInst $resv]
set previous {}
foreach name $row {
  set box [[$block findInst $name] getBBox]
  utl::info FLW 903 [format "%s at %.3f %.3f to %.3f %.3f" $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {$previous ne {}} {
    set gap [expr {([$box xMin] - [[[$block findInst $previous] getBBox] xMax]) / double($dbu)}]
    utl::info FLW 906 [format "channel %s to %s: %.3f um" $previous $name $gap]
    if {$gap > 12.0 + 1e-6} {
      utl::error FLW 907 [format "channel of %.3f um between %s and %s" $gap $previous $name]
    }
  }
  set previous $name
}

# PASS-THROUGH STAGES
# Each stage's registers are held in a region of the north strip, wide enough for them at half
# density, 24 um inward of a third and two thirds of the die's width. At the thirds themselves
# the columns stood within 3 um of the clock pins of u_bank1 and u_bank2, where each bank's clock
# buffer and lane registers sit.
set strip_bottom [expr {[[$resv_inst getBBox] yMax] + $dbu}]
set strip_top [expr {[$core yMax] - $dbu / 2}]
set strip_height [expr {($strip_top - $strip_bottom) / double($dbu)}]
foreach stage {u_pt_stage1 u_pt_stage2} centre [list [expr {$die_width / 3 + 24.0}] [expr {2 * $die_width / 3 - 24.0}]] {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match "$stage.*" [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  if {$members eq {}} {
    utl::warn FLW 904 "no registers of $stage found: its region is left out"
    continue
  }
  set half [expr {max(4.0, $area / $strip_height / 0.5 / 2)}]
  set region [odb::dbRegion_create $block $stage]
  odb::dbBox_create $region [expr {round(($centre - $half) * $dbu)}] $strip_bottom \
    [expr {round(($centre + $half) * $dbu)}] $strip_top
  set group [odb::dbGroup_create $region $stage]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 905 [format "%s: %d cells in %.1f x %.1f um at x = %.1f" $stage [llength $members] \
    [expr {2 * $half}] $strip_height $centre]
}

source [file join [file dirname [info script]] pins.tcl]
