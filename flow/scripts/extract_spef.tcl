# PARASITICS OF A ROUTED DATABASE
# Extracts 5_route.odb of the run's variant into WGS_SPEF_OUT, for an ECO that follows, without
# the flow's whole finish stage. The database is not written back: the extraction drops the
# detailed router's patches from the database in memory.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
foreach { layer ohms } { V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3 } {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(WGS_SPEF_OUT)
utl::info FLW 995 "Parasitics written to $::env(WGS_SPEF_OUT)."
