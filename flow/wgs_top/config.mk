export PLATFORM        = asap7
export DESIGN_NAME     = wgs_top
export DESIGN_NICKNAME = wgs_top

WGS_ROOT     := $(abspath $(dir $(DESIGN_CONFIG))../..)
WGS_TOP_FLOW := $(WGS_ROOT)/flow/wgs_top
WGS_TOP_WORK ?= $(WGS_ROOT)/build/wgs_top
export WGS_FLOW := $(WGS_ROOT)/flow

# PARTITION VIEWS
# A partition's own abstract replaces the stand-in once its LEF and both Liberty views exist.
WGS_STANDIN := $(WGS_TOP_WORK)/standin
wgs_views = $(if $(word 3,$(wildcard $(addprefix $(WGS_ROOT)/build/$(1)/views/$(1),.lef _ss.lib _ff.lib))),$\
  $(WGS_ROOT)/build/$(1)/views,$(WGS_STANDIN))
WGS_BANK_VIEWS ?= $(call wgs_views,wgs_bank)
WGS_RESV_VIEWS ?= $(call wgs_views,wgs_resv)

export ADDITIONAL_LEFS = $(WGS_BANK_VIEWS)/wgs_bank.lef $(WGS_RESV_VIEWS)/wgs_resv.lef
export ADDITIONAL_LIBS = $(WGS_BANK_VIEWS)/wgs_bank_ss.lib $(WGS_RESV_VIEWS)/wgs_resv_ss.lib

# CORNERS
# LVT comes first and gives the flops. RVT stays loaded for the ICG that the clock gate wrapper names,
# and DONT_USE_CELLS in top.mk keeps it out of mapping and repair.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(WGS_BANK_VIEWS)/wgs_bank_ff.lib $(WGS_RESV_VIEWS)/wgs_resv_ff.lib
# The top's own typical view reads the partitions' typical views (views.tcl).
export WGS_VIEW_TT_LIBS = $(WGS_BANK_VIEWS)/wgs_bank_tt.lib $(WGS_RESV_VIEWS)/wgs_resv_tt.lib

# SYNTHESIS
# The design's file list less the partitions and the SRAM wrappers that only they use. The partitions
# come in as Liberty cells, which the slang front end takes as black boxes.
# WGS_TOP_DESIGN names B0's design file, whose files are the B0 copy's.
WGS_TOP_DESIGN ?= $(WGS_ROOT)/designs/wgs_top.json
WGS_TOP_LIST := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(WGS_TOP_DESIGN))
WGS_TOP_RTL ?= $(addprefix $(WGS_ROOT)/,$(foreach file,$(WGS_TOP_LIST),\
  $(if $(filter wgs_bank% wgs_resv% wgs_sram%,$(notdir $(file))),,$(file))))
export VERILOG_FILES      = $(WGS_TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
# No half- and full-adder cells: repair after the tree stopped on an HAxp5 output (ODB-1200), and
# repair does not size them up. The partitions map adders the same way.
export ADDER_MAP_FILE     =
export SDC_FILE          ?= $(WGS_ROOT)/flow/sdc/wgs_top_func.sdc
export POST_SYNTH_TCL     = $(WGS_TOP_FLOW)/synth_cells.tcl

# FLOORPLAN
# The height stacks the south band (52.25 um, 0.19 um short of a router tile edge), the
# partition row (163.59) and the north strip (35.32). The width is the partition row, four banks of 180 um, wgs_resv's 91 um
# and four channels of 11.95 to 12 um, with 4.56 um at either die edge: 868 x 251.16 um, 3.46:1.
export DIE_AREA          = 0 0 868.0 251.16
export CORE_AREA         = 1.08 1.08 866.92 250.08
# The floorplan script runs as FOOTPRINT_TCL, right after the die is made. With it set, the flow
# also leaves the ports where the script put them.
export FOOTPRINT_TCL     = $(WGS_TOP_FLOW)/floorplan.tcl
# Rows stop 6 um beside each macro, so that the channels between banks hold no cells. They carry
# commits, read commands and configuration past the banks.
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL           = $(WGS_TOP_FLOW)/pdn.tcl
# Every DFFHQN becomes an SDFH right after the floorplan, as in the partitions.
export POST_FLOORPLAN_TCL = $(WGS_ROOT)/flow/scripts/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The top's congestion is the crossbar's wiring between fixed pins, which inflating cells does not
# relieve, so routability mode is off.
export PLACE_DENSITY          = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(WGS_TOP_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(WGS_TOP_FLOW)/release_regions.tcl
export POST_DETAIL_PLACE_TCL  = $(WGS_TOP_FLOW)/place_report.tcl
# As in the partitions, repair aims 20% under the slew limit. With the flow's default of 0 the
# fourth pass's routed top had 349 pins over 320 ps at the slow corner, nearly all on the
# outputs and loads of placement's repair buffers on long nets (signoff-11).
export SLEW_MARGIN            = 20
# The partitions' timing views carry no slew limit, so repair took their input pins as unlimited:
# on grt-31 1,855 of them were over 320 ps at SS (u_bank0's write data up to 1,619 ps) while the
# flow counted 77 violations. partition_slew.tcl gives every pin without a limit the cells' 320 ps
# for placement repair and, through WGS_FLOW_CONSTRAINTS, for the repair after the tree, whose
# SDC takes it on to the global route. Placement repair then buffered 1,892 nets in place of 224,
# and after the global route 20 write-data pins were over the limit in place of 1,563, with
# u_bank0's worst at -11.6 ps in place of -51.9 ps (probe-topclk-6).
export PRE_RESIZE_TCL         = $(WGS_TOP_FLOW)/resize_pre.tcl
# wgs_resv's constant port bit rcmd_node[5], held at 0 by case analysis and so left by every
# repair, gets a buffer every 100 um on its way to each bank (constant_nets.tcl, in
# resize_pre.tcl). A BUFx4f every 100 um read 80 ps of slew at the loads on the placement
# estimate of a test net of the same span.
export WGS_CONSTANT_PINS      = u_resv/rcmd_node[5]
export WGS_CONSTANT_SPACING   = 100
export WGS_CONSTANT_BUF       = BUFx4f_ASAP7_75t_L
export WGS_FLOW_CONSTRAINTS   = $(WGS_TOP_FLOW)/partition_slew.tcl

# CLOCK TREE
# The partitions' clock pins are sinks with the insertion delay of their views, so the tree
# builder balances the trunk against the partitions' own trees. Repair after the tree reads the
# committed SDC again, as in the partitions.
export WGS_SDC                = $(SDC_FILE)
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# Clock regions. The partitions fill most of the core, so the tree's taps stand off them and
# some leaf clusters hang from long, separately buffered wires: the top's registers spread over
# 222 ps at SS on the tree-stage probe (cts-25). The registers are grouped by place into regions
# of at most 40 um either way, each with its own buffer (clock_regions.tcl). After the tree, a
# partition later than every region moves up the tree, and every region, clock gate and
# partition gets a chain of BUFx2 in front of its root that brings its mean arrival up to the
# latest group's (balance_regions.tcl): 37.2 ps of spread and 9,238 hold buffers in place of
# 13,333 (cts-35). The tree builder's own balance against the partitions' insertion delay is
# off (-no_insertion_delay): with it, it put 287 delay buffers into the tree above the regions,
# and the registers arrived at about 1,000 ps in place of 786 (cts-32, cts-33).
export WGS_CLOCK_REGION       = 40
# Clock trunk (clock_trunk.tcl): a north buffer beside each partition's clock pin and a south
# buffer below it, and the tree builder only above the north buffers and below the regions.
# On the second floorplan's placement the groups arrived at 288 to 601 ps before balancing, in
# place of 751 to 1,057 ps with the tree builder alone (cts-41, probe cts-42).
export WGS_CLOCK_TRUNK        = $(WGS_TOP_FLOW)/clock_trunk.tcl
export WGS_TRUNK_BUF          = BUFx16f_ASAP7_75t_L
export WGS_TRUNK_BUILD        = regions
export WGS_BALANCE_BUF        = BUFx2_ASAP7_75t_L
# Trunk taps (clock_trunk.tcl): the regions and gates on each side of a column hang from BUFx12
# taps over at most 50 um and 12 loads. With one south trunk net of up to 37 loads, cts-50's
# global route without repair read up to 165 ps of wire and 493 ps of slew on it and put the
# registers at 628 to 877 ps; with taps 52 and 159 ps, and 583 to 740 ps (probe-topclk-1, -4).
export WGS_TRUNK_TAP          = 50
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
  -buf_list $(CTS_BUF_LIST) -no_insertion_delay
export WGS_GATE_SINKS         = 16
export PRE_CTS_TCL            = $(WGS_ROOT)/flow/scripts/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(WGS_TOP_FLOW)/cts_post.tcl
export HOLD_SLACK_MARGIN      = 10
# The ingress registers behind the 1,088 input bits of the shader-engine ports are clocked up to
# 86 ps after the mean arrival that the input budgets count from. Their hold repair alone took
# over 7,000 buffers, more than the default 20% of the top's instances (RSZ-0060).
export WGS_MAX_BUFFER_PERCENT = 60
# The HB delay cells, which the platform bars with every xp cell, serve hold repair after the
# tree: in the bank they took hold from 3.4 cells an input end to 1.0 (cts-45, cts-46).
export WGS_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# Global route repairs setup and slew on its own parasitics. Without it (grt-10) the top read
# -1,188.7 ps and a slew miss of 1,545 ps, on nets that the router had taken round u_resv.
export SKIP_INCREMENTAL_REPAIR = 0
# Hold is repaired after the tree only. The global route's hold repair on the top took about
# 13 s an iteration over 1,472 endpoints (-58.9 ps, input ports into the ingress registers), a
# projected five hours; it was stopped (grt-14).
export WGS_GRT_REPAIR = setup
# A maximum wire length for the global route's slew repair, for legs such as the 240 um one into
# u_bank3's write data that the router put on M2, was probed and is not used: at 200 um the write
# data went from -99.3 to -39.9 ps, but a scan path over u_bank1 took its new buffer beyond the
# partition and fell to -150.0 ps (probe-topclk-8). grt_pre.tcl, which wgs_resv's signed-off
# route also reads, stays as it was.
# With WGS_HOLD_FROM_ROUTE = 1 the tree stage's hold repair reads the routed clock (cts_post.tcl
# here): the tree is routed globally once, and each register that the route makes worse for hold
# gets that much more hold uncertainty for the repair. A pin's uncertainty replaces the clock's,
# so the SDC's values come along. It is off: the routed clock spreads the top's registers so far
# (up to 114 ps of added uncertainty) that repair hit its buffer limit (cts-17).
export WGS_HOLD_FROM_ROUTE    = 0
export WGS_SETUP_UNCERTAINTY  = 33
export WGS_HOLD_UNCERTAINTY   = 8

# GLOBAL ROUTE
# M7, the top's only layer over the partitions, serves no pin access, so it keeps 10% back
# instead of the platform's 25% (grt_pre.tcl).
export PRE_GLOBAL_ROUTE_TCL  = $(WGS_ROOT)/flow/scripts/grt_pre.tcl
export WGS_LAYER_ADJUSTMENTS = M7 0.10
# The global router blocks M7 over a BLOCK master, so nets across a partition went round it
# (grt-10: the clock root net 564 um and cfg_valid 598 um round u_resv). The partitions' masters
# are typed CORE for the full global route only (grt_pre.tcl), which took the same two nets over
# u_resv on M7 in a probe (114 and 104 um against 312 and 293 um).
export WGS_GRT_PARTITIONS_AS_CELLS = 1

# The router weighs each layer's resistance for the nets that timing finds critical
# (ENABLE_RESISTANCE_AWARE, the flow's -resistance_aware). Without it the write-data leg into
# u_bank3 ran 181 of its 240 um on M2 and read -99.3 ps at the global route (probe-topclk-6).
# With it, on the same tree stage, 3 endpoints failed before setup repair in place of 89 and the
# global route ended at +0.8 ps, with 52 slew pins in place of 137 and hold at -15.1 ps in place
# of -12.7 ps; the global route stage took 1 h 43 min on one thread in place of 1 h 9 min
# (probe-topclk-10).
export ENABLE_RESISTANCE_AWARE = 1

# FINISH
export PRE_FINAL_REPORT_TCL = $(WGS_TOP_FLOW)/final_pre.tcl
# The partitions' layouts come from their own flows. Their fakeram cells are empty.
WGS_RESV_GDS   ?= $(WGS_ROOT)/build/wgs_resv/final.gds
export ADDITIONAL_GDS  = $(WGS_ROOT)/build/wgs_bank/final.gds $(WGS_RESV_GDS)
export GDS_ALLOW_EMPTY = fakeram7_.*
