# The patch with the wiring of every batch (eco_route.tcl) goes into a fresh database for fill,
# supplies and the flow's last stages. DEF keeps no dont_touch, so the spares that are still free
# take it again.
if { [info exists ::env(PLATFORM_TCL)] } {
  source $::env(PLATFORM_TCL)
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/b0_routed.def
set block [ord::get_db_block]

# FILL, SUPPLIES AND SPARES
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set held 0
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] || [string match spare_*_flop [$inst getName]] } {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && ![string match spare_*_low [[$iterm getNet] getName]] } {
      set free 0
    }
  }
  if { $free } {
    $inst setDoNotTouch 1
    incr held
  }
}
foreach net [$block getNets] {
  if { [string match spare_*_low [$net getName]] } {
    $net setDoNotTouch 1
  }
}
utl::info FLW 743 "$held free spare cells held dont_touch again."

check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb
