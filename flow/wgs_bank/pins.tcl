source $::env(WGS_FLOW)/scripts/edge_pins.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set west [expr { [$core xMin] / double($dbu) }]
set east [expr { [$core xMax] / double($dbu) }]

# SOUTH EDGE
# Bit i of the four lanes stands side by side, next to the 4:1 lane select of the write buffer.
# Commands, credits and configuration sit in the middle, between the two halves of the payload,
# as the credits go back to the top's steering in the south band.
set lanes {}
foreach name [ports_matching {wr_data*}] {
  regexp {\[(\d+)\]} $name -> index
  lappend lanes [list [expr { $index % 256 }] [expr { $index / 256 }] $name]
}
set lanes [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $lanes]] { lindex $entry 2 }]
set half [expr { [llength $lanes] / 2 }]
set control [ports_matching {wr_valid* wr_node* wr_credit* rcmd_* cfg_*}]
place_edge_pins south [concat [lrange $lanes 0 [expr { $half - 1 }]] $control \
  [lrange $lanes $half end]] $west $east

# NORTH EDGE
# The record stream takes the western half and the reports, reset and test pins the eastern
# half, with the clock at the centre. Banks 1 and 2 stand under u_resv with their eastern
# halves (bank 2 is mirrored), so their records leave past the reservation partition and their
# reports face it.
set centre [place_clock_pin clk]
set west_side [ports_matching {rd_valid rd_batch* rd_data*}]
set east_side [concat [ports_matching {rst_n scan_in* scan_en test_mode scan_out*}] \
  [ports_matching {rel_*}]]
place_edge_pins north $west_side $west [expr { $centre - 4.0 }]
place_edge_pins north $east_side [expr { $centre + 0.5 }] $east
