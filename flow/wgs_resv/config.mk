export DESIGN_NAME = wgs_resv
export PLATFORM = asap7

include $(dir $(DESIGN_CONFIG))../partition.mk

# SYNTHESIS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# FLOORPLAN
# wgs_resv stands in the partition row between u_bank1 and u_bank2, at a bank's height. Its
# width is the one that the 46% utilization target gives for its routed cell area (6,208 um2):
# 14,896 um2 at most, 91 x 163.59 um here (597 rows of core), a bank's height. The first pass's
# 196 x 84.78 um outline held it at 41.7%.
export DIE_AREA = 0 0 91 163.59
export CORE_AREA = 1.08 1.08 89.92 162.27

# SPARE CELLS
# The B0 changes land here: 6 x 12 groups of twelve gates, and a scan flop in every fourth group.
export WGS_SPARE_GRID = 6 12

# RESERVATION LOOP
# A flow-only bound that keeps 100 ps for B0 on the loop (loop_margin.tcl).
export WGS_FLOW_CONSTRAINTS = $(WGS_FLOW)/wgs_resv/loop_margin.tcl

# PLACEMENT
# About 43% utilization after placement.
export PLACE_DENSITY = 0.52

# CLOCK GATES
# The configuration's per-node gates were clocked 145 ps before the registers that drive their
# enables, on the tree builder's macro tree, and missed setup by 53 ps at sign-off. Each gate now
# takes an ICGx4 and stands aside as a register while the tree is built (clone_gates.tcl). An
# ICGx4 that drove a whole gate's 34 to 36 flops left 2,352 clock pins over the 60 ps slew limit
# at TT (signoff-6); at 16 flops, 317 pins behind the configuration table's gates, whose flops
# spread over the partition, were still over it, worst 102 ps (signoff-7). Gates are cloned to
# at most 8 flops. With 8, 37 pins stayed over it at clones whose flops lay far apart (signoff-9),
# so a clone's flops also lie within 20 um of each other either way: 686 gates in all, 2 clock
# pins over the limit at global route in place of 39, and none at sign-off (grt-16, signoff-12).
export WGS_GATE_SINKS = 8
export WGS_GATE_SPAN  = 20

# SCAN ORDER
# Chains are stitched again along the tree's leaves before hold repair (scan_reorder.tcl).
export WGS_SCAN_REORDER = 1
