# After global placement: spare cells first, so that the spare flops join the scan chains, then
# the chains are stitched by location.
source $::env(WGS_FLOW)/scripts/scan_procs.tcl
source $::env(WGS_FLOW)/scripts/spares.tcl
source $::env(WGS_FLOW)/scripts/scan_stitch.tcl
