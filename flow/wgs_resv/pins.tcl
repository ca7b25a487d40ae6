source $::env(WGS_FLOW)/scripts/edge_pins.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set west [expr { [$core xMin] / double($dbu) }]
set east [expr { [$core xMax] / double($dbu) }]

# SOUTH EDGE
# Commits come from the steering in the top's south band, and read commands go through it to
# the banks' south edges. Commits take the middle.
set rcmd [ports_matching {rcmd_*}]
set half [expr { [llength $rcmd] / 2 }]
set south [concat [lrange $rcmd 0 [expr { $half - 1 }]] [ports_matching {cmt_*}] \
  [lrange $rcmd $half end]]
place_edge_pins south $south $west $east

# NORTH EDGE
# The clock is at the centre. The banks' reports arrive from their north edges through the top's
# north strip, banks 0 and 1 from the west and banks 2 and 3 from the east, so they take the ends.
# The configuration bus and the dispatcher's request, grant, completion and credit pins lie west
# of the clock with reset and scan inputs, the descriptor and the other test pins east of it.
proc bank_reports { bank } {
  set names [list "rel_valid\[$bank\]" "rel_done\[$bank\]" "rel_overflow\[$bank\]"]
  for { set bit [expr { 6 * $bank }] } { $bit < 6 * $bank + 6 } { incr bit } {
    lappend names "rel_node\[$bit\]" "rel_overflow_node\[$bit\]"
  }
  return $names
}
set centre [place_clock_pin clk]
set west_side [concat [bank_reports 0] [bank_reports 1] [ports_matching {cfg_*}] \
  [ports_matching {req_* grant_* cpl_* credit_*}] [ports_matching {rst_n scan_in*}]]
set east_side [concat [ports_matching {scan_en test_mode scan_out*}] [ports_matching {desc_*}] \
  [bank_reports 2] [bank_reports 3]]
place_edge_pins north $west_side $west [expr { $centre - 0.5 }]
place_edge_pins north $east_side [expr { $centre + 0.5 }] $east
