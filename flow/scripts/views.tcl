# HAND-OFF VIEWS
# One corner a session: with several loaded, every view takes the slow clock-to-output. The
# views come from the committed functional SDC with scan left free, so that the top sees the
# scan arcs in shift too, and without the clock port's driving cell, which write_timing_model
# would add to every arc.
set corner $::env(WGS_VIEW_CORNER)
set design $::env(DESIGN_NAME)
set out $::env(WGS_VIEWS)
file mkdir $out

switch $corner {
  ss { set libs $::env(SLOW_LIB_FILES) }
  tt { set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  ff { set libs $::env(FAST_LIB_FILES) }
  default { error "views: unknown corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}
# The top can start from views of the built tree (WGS_VIEW_SOURCE = 4_cts), whose parasitics
# are estimated from placement.
set source [expr { [info exists ::env(WGS_VIEW_SOURCE)] ? $::env(WGS_VIEW_SOURCE) : "6_final" }]
read_db $::env(RESULTS_DIR)/$source.odb
if { $source == "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set ::leave_scan_free 1
set ::writing_views 1
set ::clock_tree_built 1
read_sdc $::env(WGS_SDC)
if { $source == "6_final" } {
  report_parasitic_annotation
}

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if { $corner == "ss" } {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
