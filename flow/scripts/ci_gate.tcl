source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

# UNCONSTRAINED ENDPOINTS
set report $::env(REPORTS_DIR)/ci_check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $report
set text [exec cat $report]
puts $text
if { [regexp {unconstrained endpoint} $text] } {
  utl::error FLW 940 "Unconstrained endpoints, see $report."
}
