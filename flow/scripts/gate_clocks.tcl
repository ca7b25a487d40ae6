# GATES ON THE REGISTER TREE
# Each clock gate takes the leaf net of the flop that stood in for it while the tree was built.
set block [ord::get_db_block]
foreach pair $::wgs_gates {
  lassign $pair gate_name stand_in_name
  set stand_in [$block findInst $stand_in_name]
  set leaf [[$stand_in findITerm CLK] getNet]
  odb::dbInst_destroy $stand_in
  [[$block findInst $gate_name] findITerm CLK] connect $leaf
}
utl::info FLW 962 "[llength $::wgs_gates] clock gates took their leaves on the register tree."
