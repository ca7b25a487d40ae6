# After global placement: port registers beside their pins where the level asks for it, spare
# cells next, so that the spare flops join the scan chains, then the chains are stitched by
# location.
if { [info exists ::env(WGS_PORT_REGISTERS)] && $::env(WGS_PORT_REGISTERS) } {
  source $::env(WGS_FLOW)/scripts/port_registers.tcl
}
source $::env(WGS_FLOW)/scripts/scan_procs.tcl
source $::env(WGS_FLOW)/scripts/spares.tcl
source $::env(WGS_FLOW)/scripts/scan_stitch.tcl
