proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Spreads ports evenly over the tracks of one layer between low and high (um) along one die edge.
proc place_ports {ports layer side low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set across [expr {$side in {south north}}]
  set tracks {}
  foreach track [expr {$across ? [$grid getGridX] : [$grid getGridY]}] {
    if {$track >= $low * $dbu && $track <= $high * $dbu} {
      lappend tracks $track
    }
  }
  set step [expr {[llength $tracks] / max(1, [llength $ports])}]
  if {$step < 1} {
    utl::error FLW 911 "[llength $ports] ports do not fit on $layer between $low and $high um"
  }
  set first [expr {([llength $tracks] - $step * ([llength $ports] - 1)) / 2}]
  set depth 0.4
  set width [expr {$layer eq "M6" ? 0.032 : 0.024}]
  set size [expr {$across ? [list $width $depth] : [list $depth $width]}]
  foreach port $ports {
    set track [expr {[lindex $tracks $first] / double($dbu)}]
    switch $side {
      south { set location [list $track [expr {[$die yMin] / double($dbu) + $depth / 2}]] }
      north { set location [list $track [expr {[$die yMax] / double($dbu) - $depth / 2}]] }
      west { set location [list [expr {[$die xMin] / double($dbu) + $depth / 2}] $track] }
      east { set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $track] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr first $step
  }
}

set bank_boxes {}
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  lappend bank_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set centre [expr {$die_width / 2}]

# SHADER-ENGINE PORTS
# Port i enters under bank i.
foreach port {0 1 2 3} span $bank_boxes {
  lassign $span left right
  place_ports [concat se${port}_valid [bits se${port}_data 0 271] se${port}_ready] M5 south \
    [expr {$left + 2.0}] [expr {$right - 2.0}]
}

# RECORD LANES
# Lane b leaves above bank b, straight north of the bank's record pins.
set centre_half 20.0
set register_width 18.0
foreach lane {0 1 2 3} span $bank_boxes {
  lassign $span left right
  set left [expr {$left + 2.0}]
  set right [expr {$right - 2.0}]
  set first_bit [expr {256 * $lane}]
  set first_batch [expr {7 * $lane}]
  place_ports [concat dsp_rec_valid\[$lane\] dsp_rec_credit\[$lane\] \
    [bits dsp_rec_batch $first_batch [expr {$first_batch + 6}]] \
    [bits dsp_rec_data $first_bit [expr {$first_bit + 255}]]] M5 north $left $right
}

# RESERVATIONS, COMPLETIONS AND DESCRIPTORS
# u_resv's chains (8 and 9) enter and leave here too, above its own test pins.
place_ports [concat dsp_resv_valid [bits dsp_resv_node 0 5] [bits dsp_resv_count 0 7] dsp_resv_ready \
  dsp_grant_valid dsp_grant_ok \
  dsp_cpl_valid [bits dsp_cpl_node 0 5] [bits dsp_cpl_count 0 7] dsp_cpl_ready rst_n \
  {scan_in[8]} {scan_in[9]}] \
  M5 north [expr {$centre - $centre_half}] [expr {$centre - 0.5}]
place_ports clk M5 north [expr {$centre - 0.1}] [expr {$centre + 0.1}]
place_ports [concat {scan_out[8]} {scan_out[9]} dsp_desc_credit dsp_desc_valid [bits dsp_desc_data 0 95]] \
  M5 north [expr {$centre + 0.5}] [expr {$centre + $centre_half}]

# REGISTER PORT
set register_right [expr {$centre - $centre_half - 2.0}]
place_ports [concat reg_req reg_write [bits reg_addr 0 11] [bits reg_wdata 0 31] reg_clk reg_rst_n \
  reg_ack [bits reg_rdata 0 31]] M5 north [expr {$register_right - $register_width}] $register_right

# PASS-THROUGH BUS
# The bus crosses in the north strip. Its 576 pins a side go on M4 and M6, shared out by the
# two layers' track counts, so that every pin has a free track on either side: with the odd bits
# alone on M6 they stood on adjacent tracks.
proc strip_tracks {layer low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach track [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY] {
    if {$track >= $low * $dbu && $track <= $high * $dbu} { incr count }
  }
  return $count
}
set strip_low [expr {[[$resv_inst getBBox] yMax] / double($dbu) + 1.0}]
set strip_high [expr {$die_height - 0.5}]
set m4_tracks [strip_tracks M4 $strip_low $strip_high]
set m6_tracks [strip_tracks M6 $strip_low $strip_high]
set m4_share [expr {double($m4_tracks) / ($m4_tracks + $m6_tracks)}]
foreach side {west east} bus {pt_in pt_out} {
  set m4 {}
  set m6 {}
  for {set bit 0} {$bit < 576} {incr bit} {
    # Bits alternate between the layers in the ratio of their tracks.
    if {int(($bit + 1) * $m4_share) > int($bit * $m4_share)} {
      lappend m4 "$bus\[$bit\]"
    } else {
      lappend m6 "$bus\[$bit\]"
    }
  }
  place_ports $m4 M4 $side $strip_low $strip_high
  place_ports $m6 M6 $side $strip_low $strip_high
}
utl::info FLW 913 [format "pass-through pins a side: %d on M4 (%d tracks), %d on M6 (%d tracks)" \
  [expr {576 - [llength $m6]}] $m4_tracks [llength $m6] $m6_tracks]

# TEST
# Each bank's chains enter and leave at the corner nearer it: banks 0 and 1 in the south-west,
# banks 2 and 3 in the south-east. The top's own chains are shared between the two. u_resv's
# chains use the north edge (above): from the south-west corner its scan inputs missed setup
# by 85 ps in func, where the partition's view times them.
foreach side {west east} chains {{0 1 2 3 10 11 12 15} {4 5 6 7 13 14}} {
  set ports [expr {$side eq "west" ? {scan_en test_mode} : {}}]
  foreach chain $chains {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  place_ports $ports M4 $side 2.0 14.0
}

# Every port must have a place, so that a new port in the RTL is noticed here.
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {$bpins eq {} || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend loose [$bterm getName]
  }
}
if {$loose ne {}} {
  utl::error FLW 912 "[llength $loose] ports have no place: [lrange $loose 0 9]"
}
