# GATES AND SRAMS ON THE REGISTER TREE
# Each clock gate takes the leaf net of the flop that stood in for it while the tree was built.
# An SRAM takes the net one buffer above that leaf, so that its clock runs ahead of the
# registers that drive its inputs and covers its 50 ps hold time.
set block [ord::get_db_block]
set early 0
foreach pair $::wgs_gates {
  lassign $pair gate_name stand_in_name pin
  if { $pin == "" } {
    set pin CLK
  }
  set stand_in [$block findInst $stand_in_name]
  set leaf [[$stand_in findITerm CLK] getNet]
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
  [[$block findInst $gate_name] findITerm $pin] connect $leaf
}
utl::info FLW 962 "[llength $::wgs_gates] clock gates and SRAMs took their leaves on the register\
  tree, $early SRAMs one buffer ahead."
