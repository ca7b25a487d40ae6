source $::env(SCRIPTS_DIR)/load.tcl
if { [info exists ::env(PLATFORM_TCL)] } {
  source $::env(PLATFORM_TCL)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WGS_ECO_CHECKED)
source $::env(WGS_FLOW)/scripts/eco_cones.tcl
set block [ord::get_db_block]
set netlist_db [odb::dbDatabase_create]
odb::read_db $netlist_db $::env(WGS_ECO_NETLIST)
set netlist [[$netlist_db getChip] getBlock]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(WGS_ECO_START)
set start [[$start_db getChip] getBlock]

# SIMULATION
set mismatched [eco::mismatches $block $netlist]
set total [dict size [eco::roots $netlist]]
utl::info FLW 752 "[llength $mismatched] of $total roots differ from the netlist in simulation."

# PROOF
# The roots that read an edited net, and those whose words differ between the start database
# and the netlist, are proved.
set proved [eco::edited_roots $block $start]
set start_roots [eco::roots $start]
dict for { root pin } [eco::roots $netlist] {
  if { [dict exists $start_roots $root]
       && [eco::value s [[dict get $start_roots $root] getNet]] != [eco::value b [$pin getNet]] } {
    lappend proved $root
  }
}
set proved [lsort -unique [concat $proved $mismatched]]
set unproved [eco::prove $block $netlist $proved $::env(REPORTS_DIR)/eco_check_proof]

if { [llength $mismatched] > 0 || [llength $unproved] > 0 } {
  utl::error FLW 750 "[llength $mismatched] roots differ in simulation and [llength $unproved]\
    are not proved, for example [lrange [concat $unproved $mismatched] 0 5]."
}
utl::info FLW 751 "All $total roots agree with the netlist in simulation, and the [llength $proved]\
  that the edit or B0 reaches are proved equal to it."
