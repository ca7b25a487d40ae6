# BEFORE PLACEMENT REPAIR
# The slew limit on the partitions' pins, then the buffers on the nets that case analysis holds
# constant, which the repair that follows leaves alone.
source $::env(WGS_FLOW)/wgs_top/partition_slew.tcl
source $::env(WGS_FLOW)/wgs_top/constant_nets.tcl
