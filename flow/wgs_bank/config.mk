export DESIGN_NAME = wgs_bank
export PLATFORM = asap7

include $(dir $(DESIGN_CONFIG))../partition.mk

# SYNTHESIS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# FLOORPLAN
# The width is the bank pitch of the top. The outline is the one that the 45% utilization target
# gives for the cell area after the tree (7,324 um2): 29,520 um2 at most, 180 x 163.59 um here
# (597 rows of core). The height over the first pass's 157.68 um goes to the middle band. The
# height is 287 of the top's 0.57 um global-route tiles, so that both pin edges fall on tile
# edges: at 163.62 um every overflow of the top's global route (51) lay in the tiles cut by the
# row's north edge, at the partitions' record and report pins (grt-23).
export DIE_AREA = 0 0 180 163.59
export CORE_AREA = 1.08 1.08 178.92 162.27

# Rows of the lane input band below the lower SRAM row, and the SRAM in each slot (macros.tcl)
export WGS_SOUTH_BAND_ROWS = 40
export WGS_SRAM_SLOTS = 0 3 1 4 6 2 7 5

# PORT REGISTERS
# Each register at a data port is moved beside its pins after global placement
# (port_registers.tcl). The placer had put lane_data[51] 73 um from its pin, at its loads,
# behind 200 ps of wire: -72.7 ps after the routed ECO (route-22).
export WGS_PORT_REGISTERS = 1
# A register moves only if the paths on its other side keep 50 ps after 6 ps for each um of
# the move. The lane_node registers, moved 71 um with 317 to 398 ps of placed slack, started
# the write buffer's allocation logic across the lower SRAM row and read -142 ps at global
# route (grt-27), about 6.5 ps a um lost between placement and global route.
export WGS_PORT_MOVE_COST = 6

# SPARE CELLS
# 8 x 4 groups of twelve gates, and a scan flop in every fourth group.
export WGS_SPARE_GRID = 8 4

# CLOCK GATES
# A write buffer entry's gate drives 265 flops. Gates are cloned to at most 16 flops each and
# hung on the register tree's leaves (clone_gates.tcl).
# A clone's flops also lie within 20 um of each other either way: at 16 flops alone, 463 clock
# pins were over the 60 ps slew limit at TT, at clones whose flops spread over the middle band
# (signoff-15), as in wgs_resv before its span limit (signoff-9).
export WGS_GATE_SINKS = 16
export WGS_GATE_SPAN  = 20

# PORT CLOCKS
# After the tree the port registers are brought near the mean clock arrival of all registers,
# from which the port budgets count (balance_ports.tcl): on route-22 they spread from 60 ps
# before it to 116 ps after it at SS.
export WGS_PORT_BALANCE_BUF = BUFx4_ASAP7_75t_L
export WGS_PORT_BALANCE_WINDOW = 15
export WGS_PORT_LIFT_BUF = BUFx12_ASAP7_75t_L
# Each SRAM's clock pin takes a buffer of its own beside it (gate_clocks.tcl).
export WGS_SRAM_CLOCK_BUF = BUFx12_ASAP7_75t_L

# HOLD CELLS
# With the input registers at the mean arrival, hold repair after the tree put 5,801 buffers on
# 1,722 ends (cts-45), 3.4 an end against the budget of 2. The platform bars the HB delay cells
# with every xp cell, and the repair after the tree may use them.
export WGS_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# SCAN ORDER
# Chains are stitched again along the tree's leaves before hold repair (scan_reorder.tcl).
# Stitched by location, most of the 7,232 hold buffers after the tree sat on scan inputs.
export WGS_SCAN_REORDER = 1

# Global route repairs setup and slew on its own parasitics. Without it (grt-8) the routed
# bank read -250.7 ps and 1,378 slew misses, on write-bus nets that global route detours round
# the SRAM rows, which placement's estimate does not see.
export SKIP_INCREMENTAL_REPAIR = 0

# DETAILED ROUTE
# The second pass's detailed route stood at 10 violations from its 12th iteration on, after
# 2 h 40 min on 8 threads (route-3). The route stops after 25 iterations; what is left is
# counted by sign-off's drc and mended by the routed ECO.
export DETAILED_ROUTE_END_ITERATION = 25

# PLACEMENT
# 45% utilization after placement.
export PLACE_DENSITY = 0.52

# GLOBAL ROUTE
# Over the SRAMs only M5 and M6 are free, and neither serves pin access, so M5 keeps no tracks
# back and M6 10%, instead of the platform's 25% (grt_pre.tcl). With M5 at 10%, about 1,400
# edges over the lower SRAM row stayed overflowed after 15 to 20 rip-up iterations, each by one
# or two tracks, where the lane inputs cross the row beside the SRAMs' own wiring.
export WGS_LAYER_ADJUSTMENTS = M5 0.0 M6 0.10
# In an empty build folder the global route ended its 30 extra iterations with 4 edges over
# capacity by one track each (M3, M5 and M6, beside the SRAM rows), where the fourth pass's had
# none (grt-13). Four single-track overflows are left to the detailed router, whose result the
# sign-off command's routing and DRC checks judge.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -allow_congestion
# The bank's global route legalizes again with a wider search after DPL-0036 (grt_legalize.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(WGS_FLOW)/scripts/grt_legalize.tcl
export POST_GLOBAL_ROUTE_TCL = $(WGS_FLOW)/scripts/grt_post.tcl

# REPAIR ON THE ROUTE
# The first route on the committed outline read -125.8 ps (TNS -9.79 ns) and 257 pins over the
# slew limit at the finish stage, many of them on nets that the detailed router took longer
# than the global route. Sizing alone cannot reach those, so the route's repair may buffer as
# well (route_timing.tcl), with a 10 ps margin over the extraction.
export WGS_ROUTE_BUFFERS       = 1
export WGS_ROUTE_SETUP_MARGIN  = 10
# The repair moves about 600 cells and touches some 1,200 nets, so the route after it routes the
# whole bank again from the global route (eco_route.tcl): around the wires that stayed, pin
# access alone took 1 h 25 min and the route had not ended after six iterations (route-25).
export WGS_ECO_ROUTE_ALL       = 1
