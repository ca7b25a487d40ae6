# CELL COUNT
# Partitions are left out. Buffers and ties are counted apart, since placement and repair change them.
set counts [dict create all 0 buffers 0 ties 0 inverters 0 flops 0 clock_gates 0 LVT 0 RVT 0 SLVT 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  dict incr counts all
  switch -glob $master {
    BUF* { dict incr counts buffers }
    TIE* { dict incr counts ties }
    INV* { dict incr counts inverters }
    DFF* - SDF* { dict incr counts flops }
    ICG* { dict incr counts clock_gates }
  }
  switch -glob $master {
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
  }
}
dict set counts unbuffered [expr {[dict get $counts all] - [dict get $counts buffers] - [dict get $counts ties]}]

set report [open [file join $::env(REPORTS_DIR) 1_synth_cells.rpt] w]
foreach key {all unbuffered buffers ties inverters flops clock_gates LVT RVT SLVT} {
  puts $report [format "%-11s %7d" $key [dict get $counts $key]]
}
close $report
utl::info FLW 920 "top cells after synthesis: [dict get $counts all], without buffers and ties [dict get $counts unbuffered]"
