# CLOCK TRUNK
# The tree builder alone took about 750 ps to reach the top's regions and the partitions' pins
# across the 868 um die, and the balance chains then held every register at the latest group's
# arrival (cts-41). Here the clock is laid out by hand above the regions of clock_regions.tcl:
# each partition has a column, from halfway across the channel on its west to halfway across
# the one on its east. A north buffer stands in the north strip beside the partition's clock
# pin and drives the pin, the regions and clock gates of the column in the strip, and one
# south buffer in the south band, which drives the column's regions and gates there over M7.
# The tree builder then builds only the clock net above the five north buffers, which stand in
# one line, and the compact trees below each region (-clk_nets).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set trunk_master [[ord::get_db] findMaster $::env(WGS_TRUNK_BUF)]
if { $trunk_master == "NULL" } {
  utl::error FLW 975 "clock_trunk.tcl: no master $::env(WGS_TRUNK_BUF)"
}
set clock_net [[$block findBTerm clk] getNet]

# COLUMNS
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions [list $inst [[$inst getBBox] xMin]]
  }
}
set partitions [lmap entry [lsort -integer -index 1 $partitions] { lindex $entry 0 }]
set bounds {}
for { set i 0 } { $i < [llength $partitions] } { incr i } {
  set box [[lindex $partitions $i] getBBox]
  set west [expr { $i == 0 ? [[$block getDieArea] xMin] :
                   ([[[lindex $partitions [expr { $i - 1 }]] getBBox] xMax] + [$box xMin]) / 2 }]
  set east [expr { $i == [llength $partitions] - 1 ? [[$block getDieArea] xMax] :
                   ([$box xMax] + [[[lindex $partitions [expr { $i + 1 }]] getBBox] xMin]) / 2 }]
  lappend bounds [list $west $east]
}
set row_box [[lindex $partitions 0] getBBox]
set row_south [$row_box yMin]
set row_north [$row_box yMax]

# TRUNK BUFFERS
# Each north buffer stands 2 um above its partition's clock pin, each south buffer 4 um below
# the row, on the same x.
set roots {}
foreach partition $partitions span $bounds {
  set pin [$partition findITerm clk]
  set pin_box [$pin getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set name [$partition getName]

  set north [odb::dbInst_create $block $trunk_master "clktrunk_${name}_north"]
  set north_net [odb::dbNet_create $block "clktrunk_${name}_north_clk"]
  $north_net setSigType CLOCK
  [$north findITerm A] connect $clock_net
  [$north findITerm Y] connect $north_net
  $north setLocation $x [expr { $row_north + 2 * $dbu }]
  $north setPlacementStatus PLACED

  set south [odb::dbInst_create $block $trunk_master "clktrunk_${name}_south"]
  set south_net [odb::dbNet_create $block "clktrunk_${name}_south_clk"]
  $south_net setSigType CLOCK
  [$south findITerm A] connect $north_net
  [$south findITerm Y] connect $south_net
  $south setLocation $x [expr { $row_south - 4 * $dbu - [$trunk_master getHeight] }]
  $south setPlacementStatus PLACED

  $pin disconnect
  $pin connect $north_net

  # Regions and gate stand-ins of the column move from the clock net to their trunk buffer.
  lassign $span west east
  set moved 0
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [string match clktrunk_* [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] load_x load_y
    if { $load_x < $west || $load_x >= $east } {
      continue
    }
    $iterm disconnect
    $iterm connect [expr { $load_y >= $row_north ? $north_net : $south_net }]
    incr moved
  }
  utl::info FLW 976 [format "%s: trunk at x = %.1f um, %d clock loads in its column" $name \
    [expr { $x / double($dbu) }] $moved]
}

# TRUNK TAPS
# One trunk net carried every region and gate of its column in the south band (up to 37 loads
# over 158 x 47 um), and the global route read 118 ps of wire and 357 ps of slew on it where the
# tree stage's M5 estimate saw 67 and 204 ps (cts-50, grt-31). With WGS_TRUNK_TAP (um) the loads
# of each side of a column are grouped by place as the regions are, and each group hangs from a
# tap buffer at its centre, so that a trunk net drives its partition's pin, the other trunk buffer
# and a few taps only.
proc trunk_taps { block master net prefix span limit } {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [[$inst getMaster] isBlock]
         || [string match clktrunk_* [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  if { [llength $loads] == 0 } {
    return 0
  }
  set taps 0
  foreach group [sink_groups $loads $limit $span] {
    set tap [odb::dbInst_create $block $master "${prefix}_$taps"]
    set tap_net [odb::dbNet_create $block "${prefix}_${taps}_clk"]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tap_net
    wgs_move_sinks $group $tap_net $tap
    incr taps
  }
  return $taps
}

if { [info exists ::env(WGS_TRUNK_TAP)] && $::env(WGS_TRUNK_TAP) != "" } {
  source $::env(WGS_FLOW)/scripts/clock_groups.tcl
  set tap_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  set tap_span [expr { round($::env(WGS_TRUNK_TAP) * $dbu) }]
  set tap_limit [expr { [info exists ::env(WGS_TRUNK_TAP_LOADS)]
                         ? $::env(WGS_TRUNK_TAP_LOADS) : 12 }]
  foreach partition $partitions {
    set name [$partition getName]
    foreach side {north south} {
      set net [$block findNet "clktrunk_${name}_${side}_clk"]
      set taps [trunk_taps $block $tap_master $net "clktap_${name}_${side}" $tap_span $tap_limit]
      utl::info FLW 988 "$name: $taps taps on the $side trunk net"
    }
  }
}

set left {}
foreach iterm [$clock_net getITerms] {
  if { [$iterm isInputSignal] && ![string match clktrunk_* [[$iterm getInst] getName]] } {
    lappend left [[$iterm getInst] getName]
  }
}
if { [llength $left] > 0 } {
  utl::error FLW 977 "clock_trunk.tcl: [llength $left] clock loads outside every column: [lrange $left 0 4]"
}

# TREE BUILDER
# Only the clock net and the regions' nets are built; the trunk's own nets are drawn as they are.
set built [list [$clock_net getName]]
foreach inst [$block getInsts] {
  if { [regexp {^clkregion_[0-9]+$} [$inst getName]]
       || ($::env(WGS_TRUNK_BUILD) == "all" && [string match clktrunk_* [$inst getName]]) } {
    lappend built [[[$inst findITerm Y] getNet] getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $built " "]]]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
utl::info FLW 978 "[llength $partitions] trunk columns; the tree builder builds [llength $built] nets."
