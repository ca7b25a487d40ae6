export DESIGN_NAME = wgs_resv
export PLATFORM = asap7

include $(dir $(DESIGN_CONFIG))../partition.mk

# SYNTHESIS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# FLOORPLAN
# The width is the reservation row of the top. The height follows from the cell area: 7,914 um2
# at synthesis, 8,463 with scan flops, 7.9% more once placed and repaired (as the last run
# grew), and 5% more to the end of the flow, to reach 46% of the core less the two SRAMs
# (722 um2). That is 412 rows of core.
export DIE_AREA = 0 0 196 113.40
export CORE_AREA = 1.08 1.08 194.92 112.32
