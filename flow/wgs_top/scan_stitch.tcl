set block [ord::get_db_block]
set dbu [$block getDefUnits]

source [file join [file dirname [info script]] .. scripts scan_procs.tcl]

# CLOCK OF EACH FLOP
# Before the tree, a flop's clock pin hangs on a clock port's net, directly or behind a clock gate.
proc clock_port_of { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 4 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input == "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# SCAN FLOPS
# The partitions' chains run from scan_in[9:0] to scan_out[9:0] through their own ports. The
# top's clk registers make chains 10 to 14, cut into five bands from west to east, and its reg_clk
# registers make chain 15.
set main_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port_of [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  switch $port {
    clk { lappend main_flops [list $inst $x] }
    reg_clk { lappend register_flops [list $inst $x] }
    default { utl::error FLW 931 "[$inst getName]: no clock port found behind its clock pin" }
  }
}
if { [llength $main_flops] < 5 || [llength $register_flops] == 0 } {
  utl::error FLW 932 "[llength $main_flops] clk and [llength $register_flops] reg_clk scan flops"
}

set main_flops [lsort -integer -index 1 $main_flops]
set band [expr { ([llength $main_flops] + 4) / 5 }]
set column_width [expr { 5.0 * $dbu }]
set chains {}
# Each band is walked toward the side of its ports (pins.tcl: chains 10 to 12 and 15 in the
# south-west, 13 and 14 in the south-east), so that a chain ends as near its scan_out as it can:
# the scan outputs are timed in functional mode too.
foreach k {0 1 2 3 4} side {west west west east east} {
  set members [lrange $main_flops [expr { $k * $band }] [expr { ($k + 1) * $band - 1 }]]
  lappend chains [column_order $members $side $column_width]
}
lappend chains [column_order [lsort -integer -index 1 $register_flops] west $column_width]

# A chain must not end on a synchronizer's first stage, so such a flop trades places with the
# one before it.
foreach k {0 1 2 3 4 5} {
  set chain [lindex $chains $k]
  set last [lindex $chain end]
  if { [string match *stage1* [$last getName]] } {
    lset chains $k [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
}

# STITCH
foreach k {0 1 2 3 4 5} {
  set port [expr { 10 + $k }]
  set previous [buffered_input_net "scan_in\[$port\]"]
  foreach flop [lindex $chains $k] {
    [$flop findITerm SI] connect $previous
    set previous [driven_net [$flop findITerm QN]]
  }
  connect_scan_out "scan_out\[$port\]" $previous
  utl::info FLW 933 "Chain $port: [llength [lindex $chains $k]] flops,\
    first [[lindex $chains $k 0] getName], last [[lindex $chains $k end] getName]."
}
