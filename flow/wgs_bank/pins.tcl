source $::env(WGS_FLOW)/scripts/edge_pins.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set west [expr { [$core xMin] / double($dbu) }]
set east [expr { [$core xMax] / double($dbu) }]

# SOUTH EDGE
# Bit i of the four lanes stands side by side, next to the 4:1 lane select of the write buffer.
# Commands and configuration sit in the middle, between the two halves of the payload.
set lanes {}
foreach name [ports_matching {wr_data*}] {
  regexp {\[(\d+)\]} $name -> index
  lappend lanes [list [expr { $index % 256 }] [expr { $index / 256 }] $name]
}
set lanes [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $lanes]] { lindex $entry 2 }]
set half [expr { [llength $lanes] / 2 }]
set control [ports_matching {wr_valid* wr_node* rcmd_* cfg_*}]
place_edge_pins south [concat [lrange $lanes 0 [expr { $half - 1 }]] $control \
  [lrange $lanes $half end]] $west $east

# NORTH EDGE
# The clock is at the centre. Reset and test pins flank it, then the reports, then the record
# stream in two halves.
set centre [place_clock_pin clk]
set records [ports_matching {rd_data*}]
set half [expr { [llength $records] / 2 }]
set west_side [concat [lrange $records 0 [expr { $half - 1 }]] \
  [ports_matching {rd_valid rd_batch* wr_credit*}] [ports_matching {rst_n scan_in*}]]
set east_side [concat [ports_matching {scan_en test_mode scan_out*}] \
  [ports_matching {rel_*}] [lrange $records $half end]]
place_edge_pins north $west_side $west [expr { $centre - 0.5 }]
place_edge_pins north $east_side [expr { $centre + 0.5 }] $east
