export DESIGN_NAME = wgs_bank
export PLATFORM = asap7

include $(dir $(DESIGN_CONFIG))../partition.mk

# SYNTHESIS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# FLOORPLAN
# The width is the bank pitch of the top. The height follows from the cell area at NODES = 32
# with LVT and SLVT: 5,211 um2 at synthesis, about 1.24 times that placed and repaired (as the
# last placement grew), and 5% more to the end of the flow, to reach 45% of the core less the
# eight SRAMs (12,449 um2). That is 576 rows of core.
export DIE_AREA = 0 0 180 157.68
export CORE_AREA = 1.08 1.08 178.92 156.60

# Rows of the write buffer band below the SRAMs
export WGS_SOUTH_BAND_ROWS = 156

# SPARE CELLS
# 8 x 4 groups of twelve gates, and a scan flop in every fourth group.
export WGS_SPARE_GRID = 8 4

# CLOCK GATES
# A write buffer entry's gate drives 265 flops. Gates are cloned to at most 16 flops each and
# hung on the register tree's leaves (clone_gates.tcl). wgs_resv's gates drive 34 to 36 flops
# and keep the tree builder's own handling.
export WGS_GATE_SINKS = 16

# Setup repair after the tree is bounded to the worst endpoints, and global route repairs
# nothing, so that the first pass reaches routing; closure starts from its figures.
export WGS_SETUP_ITERATIONS = 100
export SKIP_INCREMENTAL_REPAIR = 1
