set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOPS
set flops {}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx[1-3]_ASAP7_75t_(R|L|SL)$} $master] } {
    lappend flops $inst
  } elseif { [[$inst getMaster] isSequential] && ![string match ICG* $master] &&
             [[$inst getMaster] getType] != "BLOCK" } {
    dict incr others $master
  }
}

# SCAN SWAP
# SDFH has the D, CLK and QN of the DFFHQN that it replaces, so the function holds while SE is
# low. SI stays open until the chains are stitched after global placement.
foreach inst $flops {
  regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  if { $group != "NULL" } {
    $group addInst $scan_flop
  }
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
global_connect

utl::info FLW 920 "Swapped [llength $flops] DFFHQN flops for SDFH."
dict for {master count} $others {
  utl::warn FLW 921 "$count $master left without scan."
}

# SCAN ENABLE TIMING
# The flow reads the SDC with scan_en and test_mode free, so that shift paths get hold repair at
# the functional period. Both are static in func and shift at 10 ns, so their setup paths at
# 1.111 ns are cut. The floorplan's written SDC carries this to every later stage.
set_false_path -setup -from [get_ports {scan_en test_mode}]
