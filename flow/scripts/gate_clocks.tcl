# GATES AND SRAMS ON THE REGISTER TREE
# Each clock gate takes the leaf net of the flop that stood in for it while the tree was built.
# An SRAM takes the net one buffer above that leaf, so that its clock runs ahead of the
# registers that drive its inputs and covers its 50 ps hold time.
#
# That net drives 6 to 14 leaf buffers across up to 54 um of the bank, so the SRAM's clock pin
# hung at the end of a long wire: 107 ps of slew at SS on placement parasitics (cts of the
# eleventh pass) and 200 ps with 79 ps of wire once routed (route-23), where the write data into
# u_sram5 missed by 125.8 ps. With WGS_SRAM_CLOCK_BUF, the SRAM takes a buffer of its own on
# that net, placed where its stand-in stood beside the pin: on the same placement the pins'
# slew fell to 28 to 30 ps and setup into the SRAMs went from +1.2 to +27.4 ps, for 2 ps of
# their hold (runs/probes/sram_clock_buffer.tcl).
set block [ord::get_db_block]
set early 0
set sram_buffer "NULL"
if { [info exists ::env(WGS_SRAM_CLOCK_BUF)] && $::env(WGS_SRAM_CLOCK_BUF) != "" } {
  set sram_buffer [[ord::get_db] findMaster $::env(WGS_SRAM_CLOCK_BUF)]
  if { $sram_buffer == "NULL" } {
    utl::error FLW 963 "No master $::env(WGS_SRAM_CLOCK_BUF) for the SRAMs' clock buffers."
  }
}
set buffered 0
foreach pair $::wgs_gates {
  lassign $pair gate_name stand_in_name pin
  if { $pin == "" } {
    set pin CLK
  }
  set stand_in [$block findInst $stand_in_name]
  set leaf [[$stand_in findITerm CLK] getNet]
  set stand_in_x [lindex [$stand_in getLocation] 0]
  set stand_in_y [lindex [$stand_in getLocation] 1]
  odb::dbInst_destroy $stand_in
  if { $pin == "clk" } {
    foreach iterm [$leaf getITerms] {
      if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set leaf [[[$iterm getInst] findITerm A] getNet]
        incr early
        break
      }
    }
  }
  if { $pin == "clk" && $sram_buffer != "NULL" } {
    set buffer [odb::dbInst_create $block $sram_buffer "${gate_name}_clkbuf"]
    $buffer setLocation $stand_in_x $stand_in_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${gate_name}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    set leaf $net
    incr buffered
  }
  [[$block findInst $gate_name] findITerm $pin] connect $leaf
}
utl::info FLW 962 "[llength $::wgs_gates] clock gates and SRAMs took their leaves on the register\
  tree, $early SRAMs one buffer ahead, $buffered through a buffer of their own."
