# CLOCK GROUP PROCEDURES
# Shared by clone_gates.tcl, clock_regions.tcl, balance_regions.tcl, the top's clock trunk and its
# clock probes.

# Splits sinks ({iterm x y} entries) in halves across their longer side until each group has at
# most limit sinks within span database units either way.
proc sink_groups { sinks limit span } {
  if { [llength $sinks] <= 1 } {
    return [list $sinks]
  }
  set xs [lmap entry $sinks { lindex $entry 1 }]
  set ys [lmap entry $sinks { lindex $entry 2 }]
  set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] <= $limit && max($dx, $dy) <= $span } {
    return [list $sinks]
  }
  set index [expr { $dx >= $dy ? 1 : 2 }]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [sink_groups [lrange $sorted 0 [expr { $half - 1 }]] $limit $span] \
    [sink_groups [lrange $sorted $half end] $limit $span]]
}

# Moves a group of sinks onto net, and places inst, which drives net, at their centre.
proc wgs_move_sinks { group net inst } {
  set xs 0
  set ys 0
  foreach entry $group {
    lassign $entry iterm x y
    $iterm disconnect
    $iterm connect $net
    incr xs $x
    incr ys $y
  }
  $inst setLocation [expr { $xs / [llength $group] }] [expr { $ys / [llength $group] }]
  $inst setPlacementStatus PLACED
}

# The late rise clock arrivals at the sinks below an instance's output pin, through buffers and
# inverters (the timer's clocks must be propagated).
proc wgs_sink_arrivals { inst output } {
  set queue [list [[$inst findITerm $output] getNet]]
  set arrivals {}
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
          lappend arrivals $arrival
        }
      }
    }
  }
  return $arrivals
}
