# CLOCK REGION BALANCE
# The tree builder balances the trees below the region buffers of clock_regions.tcl only
# coarsely: inside a region the registers' clock arrivals spread by 9 ps at most, but the
# regions' mean arrivals spread over 179 ps at the slow corner, since the tree above them
# reaches some regions through long-wire buffers and others directly. Here every region, and
# every partition (its clock pin's arrival plus the insertion delay of its slow view) and clock
# gate on the clock net (the mean arrival at the registers behind it), gets a
# chain of buffers in front of its root, enough to bring its mean arrival up to the latest
# group's. Three rounds, each with placement parasitics: the first with an assumed delay a
# buffer, the others with the delay that the previous round measured. Runs after the tree and
# gate_clocks.tcl, and before the SDC is read again, so that the port budgets count from the
# balanced arrival.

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
  set queue [list [[$inst findITerm $output] getNet]]
  set sum 0.0
  set count 0
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net == "NULL" } { continue }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set load [$iterm getInst]
      if { [regexp {^(BUF|INV|HB)} [[$load getMaster] getName]] } {
        lappend queue [[$load findITerm Y] getNet]
      } else {
        set arrival [get_property [get_pins "[$load getName]/[[$iterm getMTerm] getName]"] \
          arrival_max_rise]
        if { $arrival ne "" } {
          set sum [expr { $sum + $arrival }]
          incr count
        }
      }
    }
  }
  if { $count == 0 } {
    utl::error FLW 968 "balance_regions.tcl: no timed sink below [$inst getName]"
  }
  return [expr { $sum / $count }]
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
      dict set arrivals $name [expr { $arrival + [dict get $view_latency [[$inst getMaster] getName]] }]
    } else {
      dict set arrivals $name [wgs_region_arrival $inst Y]
    }
  }
  return $arrivals
}

# Puts count buffers in a row between an entry pin and the net that drives it.
proc wgs_delay_chain { block master entry count } {
  set upstream [$entry getNet]
  set inst [$entry getInst]
  set box [$entry getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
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
  } elseif { [[$inst getMaster] isBlock] && [dict exists $view_latency [[$inst getMaster] getName]] } {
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
utl::info FLW 971 [format "%d clock groups, mean arrivals %.1f to %.1f ps before balancing" \
  [dict size $groups] $first $target]
for { set round 1 } { $round <= 3 } { incr round } {
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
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
