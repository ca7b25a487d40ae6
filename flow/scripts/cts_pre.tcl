# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, which is M1. The tree is routed on the upper
# layers, so the tree builder and the repair after it take M5's resistance and capacitance.
set_wire_rc -clock -layer M5

# CLOCK GATES
if { [info exists ::env(WGS_GATE_SINKS)] } {
  source $::env(WGS_FLOW)/scripts/clone_gates.tcl
}

# CLOCK REGIONS
if { [info exists ::env(WGS_CLOCK_REGION)] && $::env(WGS_CLOCK_REGION) != "" } {
  source $::env(WGS_FLOW)/scripts/clock_regions.tcl
}

# CLOCK TRUNK
if { [info exists ::env(WGS_CLOCK_TRUNK)] && $::env(WGS_CLOCK_TRUNK) != "" } {
  source $::env(WGS_CLOCK_TRUNK)
}
