# A database against the netlist that it must implement, root by root in simulation (eco_cones.tcl).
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

set mismatched [eco::mismatches $block $netlist]
if { [llength $mismatched] > 0 } {
  utl::error FLW 750 "[llength $mismatched] of [dict size [eco::roots $netlist]] roots differ from\
    the netlist, for example [lrange $mismatched 0 4]."
}
utl::info FLW 751 "All [dict size [eco::roots $netlist]] roots agree with the netlist in simulation."
