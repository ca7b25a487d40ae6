# CLOCK REGION BALANCE
# Inside a region of clock_regions.tcl the registers' clock arrivals spread by 9 ps at most, but
# the regions' mean arrivals spread over 179 ps at the slow corner, since the tree above them
# reaches some regions through long-wire buffers and others directly. Here every group on the
# clock net gets a chain of WGS_BALANCE_BUF in front of its root, enough to bring its mean
# arrival up to the latest group's: a region (the mean arrival at its registers), a clock gate
# (at the registers behind it) and a partition (at its clock pin, plus the insertion delay of
# its slow view). Three rounds, each with placement parasitics: the first with an assumed
# delay a buffer, the others with the delay that the previous round measured. Runs after the
# tree and gate_clocks.tcl, and before the SDC is read again, so that the port budgets count
# from the balanced arrival.

source $::env(WGS_FLOW)/scripts/clock_groups.tcl
set block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster $::env(WGS_BALANCE_BUF)]
if { $balance_master == "NULL" } {
  utl::error FLW 966 "balance_regions.tcl: no master $::env(WGS_BALANCE_BUF)"
}

# Insertion delay of each partition, from the max_clock_tree_path arc of its slow view.
set view_latency [dict create]
foreach lib $::env(ADDITIONAL_LIBS) {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  if { ![regexp {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text -> cell]
       || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} \
              $text -> rise] } {
    utl::error FLW 967 "balance_regions.tcl: no cell or max_clock_tree_path rise arc in $lib"
  }
  dict set view_latency $cell $rise
}

set_propagated_clock [all_clocks]

# A group is a region buffer or a partition: its entry pin and how its arrival is read.
proc wgs_region_arrival { inst output } {
  set arrivals [wgs_sink_arrivals $inst $output]
  if { [llength $arrivals] == 0 } {
    utl::error FLW 968 "balance_regions.tcl: no timed sink below [$inst getName]"
  }
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

proc wgs_group_arrivals { groups view_latency } {
  set arrivals [dict create]
  dict for {name entry} $groups {
    set inst [$entry getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      dict set arrivals $name [wgs_region_arrival $inst GCLK]
    } elseif { [[$inst getMaster] isBlock] } {
      set arrival [get_property [get_pins "[$inst getName]/[[$entry getMTerm] getName]"] \
        arrival_max_rise]
      if { $arrival eq "" } {
        utl::error FLW 969 "balance_regions.tcl: no clock arrival at $name"
      }
      set latency [dict get $view_latency [[$inst getMaster] getName]]
      dict set arrivals $name [expr { $arrival + $latency }]
    } else {
      dict set arrivals $name [wgs_region_arrival $inst Y]
    }
  }
  return $arrivals
}

# Puts count buffers in a row between an entry pin and the net that drives it.
# With a location, the buffers stand there in place of at the entry pin.
proc wgs_delay_chain { block master entry count { location {} } } {
  set upstream [$entry getNet]
  set inst [$entry getInst]
  set box [$entry getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $location != {} } {
    lassign $location x y
  }
  for { set i 0 } { $i < $count } { incr i } {
    set name "clkbalance_${::wgs_balance_count}"
    incr ::wgs_balance_count
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set upstream $net
  }
  $entry disconnect
  $entry connect $upstream
}

set groups [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^clkregion_[0-9]+$} [$inst getName]] } {
    dict set groups [$inst getName] [$inst findITerm A]
  } elseif { [[$inst getMaster] isBlock]
             && [dict exists $view_latency [[$inst getMaster] getName]] } {
    dict set groups [$inst getName] [$inst findITerm clk]
  }
}
if { [info exists ::wgs_region_gates] } {
  foreach gate_name $::wgs_region_gates {
    dict set groups $gate_name [[$block findInst $gate_name] findITerm CLK]
  }
}
if { [dict size $groups] == 0 } {
  utl::error FLW 970 "balance_regions.tcl: no clock region and no partition"
}

set ::wgs_balance_count 0
set unit 20.0
estimate_parasitics -placement
set arrivals [wgs_group_arrivals $groups $view_latency]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set first [tcl::mathfunc::min {*}[dict values $arrivals]]
set latest [lrange [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0 5]
utl::info FLW 971 [format "%d clock groups, mean arrivals %.1f to %.1f ps before balancing;\
  latest: %s" [dict size $groups] $first $target $latest]

# A partition's own tree is deeper than a region's, so the partitions came last of all groups and
# set the target for every chain (a bank at 905 ps against 745 ps for the latest region on the
# tree-stage probe). A partition later than every other group takes its clock from higher up
# the tree instead: its pin moves to the input net of the buffer that drives it, one level at a
# time, until it is no later than the other groups (its chain then makes up the rest); a buffer
# left without a load goes.
set others {}
dict for {name arrival} $arrivals {
  if { ![[[[dict get $groups $name] getInst] getMaster] isBlock] } {
    lappend others $arrival
  }
}
set others_latest [tcl::mathfunc::max {*}$others]
set raised 0
dict for {name arrival} $arrivals {
  set entry [dict get $groups $name]
  set inst [$entry getInst]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set latency [dict get $view_latency [[$inst getMaster] getName]]
  while { $arrival > $others_latest } {
    set net [$entry getNet]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set buffer [$driver getInst]
    set input [get_pins "[$buffer getName]/A"]
    set above [get_property $input arrival_max_rise]
    if { $above eq "" } {
      break
    }
    set upstream [[$buffer findITerm A] getNet]
    $entry disconnect
    $entry connect $upstream
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } { incr loads }
    }
    if { $loads == 0 } {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    estimate_parasitics -placement
    set arrival [expr { [get_property [get_pins "[$inst getName]/[[$entry getMTerm] getName]"] \
      arrival_max_rise] + $latency }]
    incr raised
  }
}
# With WGS_BALANCE_ISOLATE = 1, a moved partition's pin hangs on a buffer beside the upper
# net's driver, so that the upper net sees one buffer's pin in place of the wire to the
# partition: on the final views the moved pins' wires made the regions below those nets later
# (cts-36). Probed in cts-37 (latest group 853.5 ps in place of 874.0 after the moves, hold
# -3.0 ps in place of -9.8 ps after legalization); the top's configuration leaves it off, since
# its global route on the final views (grt-22) was made without it.
if { $raised > 0 && [info exists ::env(WGS_BALANCE_ISOLATE)] && $::env(WGS_BALANCE_ISOLATE) } {
  dict for {name entry} $groups {
    set inst [$entry getInst]
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set driver [[$entry getNet] getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    wgs_delay_chain $block $balance_master $entry 1 [[$driver getInst] getLocation]
  }
  estimate_parasitics -placement
}
if { $raised > 0 } {
  set arrivals [wgs_group_arrivals $groups $view_latency]
  utl::info FLW 974 [format "partitions moved up the tree by %d levels in all; groups %.1f to\
    %.1f ps" $raised [tcl::mathfunc::min {*}[dict values $arrivals]] \
    [tcl::mathfunc::max {*}[dict values $arrivals]]]
}
# The target stays at the latest group's arrival before the chains. Taken afresh each round, it
# rose with every group that a chain took past it. (In cts-43 even the latest group, which had
# no chain, went from 601 to at least 670 ps, so the chains also slow the nets above them.)
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
for { set round 1 } { $round <= 3 } { incr round } {
  set added [dict create]
  dict for {name arrival} $arrivals {
    set count [expr { int(floor(($target - $arrival) / $unit)) }]
    if { $count > 0 } {
      wgs_delay_chain $block $balance_master [dict get $groups $name] $count
      dict set added $name $count
    }
  }
  if { [dict size $added] == 0 } {
    break
  }
  estimate_parasitics -placement
  set before $arrivals
  set arrivals [wgs_group_arrivals $groups $view_latency]
  set gain 0.0
  set buffers 0
  dict for {name count} $added {
    set gain [expr { $gain + [dict get $arrivals $name] - [dict get $before $name] }]
    incr buffers $count
  }
  set unit [expr { max(5.0, $gain / $buffers) }]
  utl::info FLW 972 [format "round %d: %d buffers in front of %d groups, %.1f ps each;\
    mean arrivals %.1f to %.1f ps" $round $buffers [dict size $added] $unit \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
estimate_parasitics -placement
set arrivals [wgs_group_arrivals $groups $view_latency]
utl::info FLW 973 [format "%d balance buffers; mean arrivals %.1f to %.1f ps after legalization" \
  $::wgs_balance_count [tcl::mathfunc::min {*}[dict values $arrivals]] \
  [tcl::mathfunc::max {*}[dict values $arrivals]]]
