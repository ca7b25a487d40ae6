set block [ord::get_db_block]
set dbu [$block getDefUnits]

source $::env(WGS_FLOW)/scripts/scan_procs.tcl

# SCAN FLOPS
# Chain 0 takes the western half and chain 1 the eastern half.
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x]
  }
}
set flops [lsort -integer -index 1 $flops]
set half [expr { [llength $flops] / 2 }]
set column_width [expr { 5.0 * $dbu }]
# Each walk is reversed, so that a chain ends beside scan_out at the north centre: the scan
# output is timed in functional mode too, while scan_in reaches only a scan input.
set chains [list [lreverse [column_order [lrange $flops 0 [expr { $half - 1 }]] west $column_width]] \
  [lreverse [column_order [lrange $flops $half end] east $column_width]]]

# A chain must not end on a synchronizer's first stage, so such a flop trades places with the
# one before it.
foreach k {0 1} {
  set chain [lindex $chains $k]
  set last [lindex $chain end]
  if { [string match *stage1* [$last getName]] } {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
    lset chains $k $chain
  }
}

# STITCH
foreach k {0 1} {
  set previous [buffered_input_net "scan_in\[$k\]"]
  foreach flop [lindex $chains $k] {
    [$flop findITerm SI] connect $previous
    set previous [driven_net [$flop findITerm QN]]
  }
  connect_scan_out "scan_out\[$k\]" $previous
  utl::info FLW 930 "Chain $k: [llength [lindex $chains $k]] flops,\
    first [[lindex $chains $k 0] getName], last [[lindex $chains $k end] getName]."
}
