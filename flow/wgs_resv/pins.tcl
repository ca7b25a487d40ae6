source $::env(WGS_FLOW)/scripts/edge_pins.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set west [expr { [$core xMin] / double($dbu) }]
set east [expr { [$core xMax] / double($dbu) }]

# SOUTH EDGE
# The banks' reports are in bank order, bank 0 furthest west. Commits and read commands take
# the middle, where the channel between banks 1 and 2 meets the partition.
proc bank_reports { bank } {
  set names [list "rel_valid\[$bank\]" "rel_done\[$bank\]" "rel_overflow\[$bank\]"]
  for { set bit [expr { 6 * $bank }] } { $bit < 6 * $bank + 6 } { incr bit } {
    lappend names "rel_node\[$bit\]" "rel_overflow_node\[$bit\]"
  }
  return $names
}
set south [concat [bank_reports 0] [bank_reports 1] [ports_matching {cmt_*}] \
  [ports_matching {rcmd_*}] [bank_reports 2] [bank_reports 3]]
place_edge_pins south $south $west $east

# NORTH EDGE
# The clock is at the centre with reset and test pins beside it. The dispatcher's request,
# grant, completion and credit pins lie west of it, the descriptor and the configuration bus east.
set centre [place_clock_pin clk]
set west_side [concat [ports_matching {req_* grant_* cpl_* credit_*}] \
  [ports_matching {rst_n scan_in*}]]
set east_side [concat [ports_matching {scan_en test_mode scan_out*}] \
  [ports_matching {desc_* cfg_*}]]
place_edge_pins north $west_side $west [expr { $centre - 0.5 }]
place_edge_pins north $east_side [expr { $centre + 0.5 }] $east
