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

# BANK ROW
# Banks stand west to east above the south band, with equal channels and what is left at the die edges.
# The eastern pair is mirrored, so that every bank has its read-out reports at the end nearer u_resv.
# Channels are asked for at 11.97 um, because place_macro moves a mirrored bank onto the M5 tracks
# and would otherwise open its channel to 12.024 um.
# The row stands at 52 um or a little above, so that u_resv's south edge, 12 um above the banks,
# falls on an edge of the global router's 0.57 um tiles. A tile cut by that edge had no capacity
# at u_resv's pins, and the global route could not end there.
set bank_channel 11.97
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set router_tile 0.57
set resv_y [expr {ceil((52.0 + $bank_height + 12.0) / $router_tile - 1e-6) * $router_tile}]
set bank_row_y [expr {$resv_y - 12.0 - $bank_height}]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_margin [expr {($die_width - 4 * $bank_width - 3 * $bank_channel) / 2}]
if {$bank_margin < 2.0} {
  utl::error FLW 902 "four banks of [format %.1f $bank_width] um and 12 um channels overrun the die"
}

foreach name $banks orient {R0 R0 MY MY} index {0 1 2 3} {
  set x [expr {$bank_margin + $index * ($bank_width + $bank_channel)}]
  place_macro -macro_name $name -location [list $x $bank_row_y] -orientation $orient
}

# RESERVATION ROW
set bank_top [expr {[[[$block findInst [lindex $banks 0]] getBBox] yMax] / double($dbu)}]
if {$resv_y - $bank_top > 12.0 + 1e-6} {
  utl::error FLW 907 [format "channel below u_resv of %.3f um" [expr {$resv_y - $bank_top}]]
}
set resv_inst [$block findInst $resv]
set resv_width [expr {[[$resv_inst getMaster] getWidth] / double($dbu)}]
place_macro -macro_name $resv -location [list [expr {($die_width - $resv_width) / 2}] $resv_y] -orientation R0

set previous {}
foreach name [concat $banks $resv] {
  set box [[$block findInst $name] getBBox]
  utl::info FLW 903 [format "%s at %.3f %.3f to %.3f %.3f" $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {$previous ne {} && [string match u_bank* $name]} {
    utl::info FLW 906 [format "channel %s to %s: %.3f um" $previous $name \
      [expr {([$box xMin] - [[[$block findInst $previous] getBBox] xMax]) / double($dbu)}]]
  }
  set previous $name
}

# PASS-THROUGH STAGES
# Each stage's registers are held in a region of the north strip, wide enough for them at half density.
set strip_bottom [expr {[[$resv_inst getBBox] yMax] + $dbu}]
set strip_top [expr {[$core yMax] - $dbu / 2}]
set strip_height [expr {($strip_top - $strip_bottom) / double($dbu)}]
foreach stage {u_pt_stage1 u_pt_stage2} centre {255.0 510.0} {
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
