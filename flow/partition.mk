export WGS_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export WGS_FLOW := $(WGS_ROOT)/flow

# SOURCES
# The level's files in the order of its design file. A file of the same name in RTL_STANDIN
# replaces its namesake in rtl/, to run a frozen or scratch copy.
RTL_LIST := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
              $(WGS_ROOT)/designs/$(DESIGN_NAME).json)
export VERILOG_FILES = $(foreach f,$(RTL_LIST),\
                         $(firstword $(wildcard $(RTL_STANDIN)/$(notdir $(f))) $(WGS_ROOT)/$(f)))

export SDC_FILE ?= $(WGS_FLOW)/sdc/$(DESIGN_NAME)_func.sdc
export WGS_SDC = $(SDC_FILE)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_AREA = 1
export CORNER = WC

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export FOOTPRINT_TCL = $(WGS_FLOW)/$(DESIGN_NAME)/pins.tcl
export POST_FLOORPLAN_TCL = $(WGS_FLOW)/scripts/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# MACROS, TAPS AND GRID
export MACRO_PLACEMENT_TCL = $(WGS_FLOW)/$(DESIGN_NAME)/macros.tcl
export POST_MACRO_PLACE_TCL = $(WGS_FLOW)/scripts/release_ties.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(WGS_FLOW)/scripts/pdn.tcl
export POST_PDN_TCL = $(WGS_FLOW)/scripts/check_supply.tcl

# PLACEMENT
# Spare cells and scan chains after global placement, setup repair after detailed placement.
# Each level sets PLACE_DENSITY a few points above its utilization: at the flow's default of
# 0.60 both partitions' cells bunched, which slowed wgs_resv's detailed route and congested the
# bank.
export POST_GLOBAL_PLACE_TCL = $(WGS_FLOW)/scripts/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(WGS_FLOW)/scripts/place_repair.tcl
# Placement parasitics understate long nets: wgs_resv's routed database had 21 pins over the
# 320 ps slew limit where repair had seen none. Repair aims 20% under the limit.
export SLEW_MARGIN = 20

# CLOCK TREE
# A BUFx12 tree, estimated on M5. The flow's own repair after the tree is skipped: the hook reads
# the committed SDC again, so that port budgets count from the built tree, and then repairs
# setup and hold (signoff help closing).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(WGS_FLOW)/scripts/cts_pre.tcl
# SRAM clock pins hang on the register tree (clone_gates.tcl).
export WGS_SRAM_STAND_INS = 1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(WGS_FLOW)/scripts/cts_post.tcl
# Sign-off finds hold inside a block a few ps worse than the block's own flow does.
export HOLD_SLACK_MARGIN = 10

# FINISH
# The fakeram macros ship no layout; their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram7_.*

# GLOBAL ROUTE
# Routing resources over the macros (grt_pre.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(WGS_FLOW)/scripts/grt_pre.tcl
