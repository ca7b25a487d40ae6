export DESIGN_NAME = wgs_bank
export PLATFORM = asap7

include $(dir $(DESIGN_CONFIG))../partition.mk

# SYNTHESIS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# FLOORPLAN
# The width is the bank pitch of the top. The height follows from the cell area: 6,766 um2
# with scan flops at synthesis, 7,503 um2 placed and repaired, and 5% more to the end of the
# flow, to reach 45% of the core less the eight SRAMs (12,449 um2). That is 624 rows of core.
export DIE_AREA = 0 0 180 170.64
export CORE_AREA = 1.08 1.08 178.92 169.56

# Rows of the write buffer band below the SRAMs
export WGS_SOUTH_BAND_ROWS = 156
