WGS_TOP_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
WGS_TOP_ROOT    := $(abspath $(WGS_TOP_DIR)/../..)

# REVISION
# REVISION=B0 builds the top from the B0 copy of the RTL on wgs_resv's B0 views and GDS, in a
# work area of its own, so that A0's top and its variants stay as they are. The banks are A0's.
WGS_TOP_REVISION := $(if $(filter B0,$(REVISION)),B0,A0)
WGS_TOP_WORK_A0  := $(WGS_TOP_ROOT)/build/wgs_top
WGS_TOP_WORK_B0  := $(WGS_TOP_ROOT)/build/b0/wgs_top
WGS_TOP_RESV_B0  := $(WGS_TOP_ROOT)/build/b0/wgs_resv
WGS_TOP_WORK     := $(WGS_TOP_WORK_$(WGS_TOP_REVISION))
WGS_TOP_SETTINGS_A0 :=
WGS_TOP_SETTINGS_B0 := WGS_TOP_DESIGN=$(WGS_TOP_ROOT)/designs/wgs_top_b0.json \
  WGS_RESV_VIEWS=$(WGS_TOP_RESV_B0)/views WGS_RESV_GDS=$(WGS_TOP_RESV_B0)/final.gds

WGS_TOP_RESULTS := $(WGS_TOP_WORK)/results/asap7/wgs_top/base
WGS_TOP_STANDIN := $(WGS_TOP_WORK)/standin
WGS_TOP_IMAGE   := $(WGS_TOP_ROOT)/doc/images/wgs_top_placed.png
FLOW_HOME       ?= /opt/orfs/flow

# The top runs on eight threads, whatever the machine has, and its detailed route on six: that
# took 37.4 GB at its peak (route-10), so nothing else that large runs beside it.
WGS_TOP_CORES       := 8
WGS_TOP_ROUTE_CORES := 6

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no scan twin,
# and RVT is loaded only for the ICG that the clock gate wrapper names.
WGS_TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

WGS_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(WGS_TOP_DIR)/config.mk WORK_HOME=$(WGS_TOP_WORK) WGS_TOP_WORK=$(WGS_TOP_WORK) \
  NUM_CORES=$(WGS_TOP_CORES) DONT_USE_CELLS='$(WGS_TOP_DONT_USE)' \
  PLATFORM_TCL=$(WGS_TOP_ROOT)/flow/scripts/platform.tcl $(WGS_TOP_SETTINGS_$(WGS_TOP_REVISION))

# Removes a stage's result when one of its own scripts is newer, so that the flow restarts there.
wgs_top_restart = for f in $(2); do \
  if [ -e $(WGS_TOP_RESULTS)/$(1) ] && [ $$f -nt $(WGS_TOP_RESULTS)/$(1) ]; then \
    echo "$$f changed: restarting at $(1)"; rm -f $(WGS_TOP_RESULTS)/$(1); fi; done

.PHONY: top-standin top-synth top-floorplan top-place top-cts top-grt top-route top-finish top-handoff top-image top-clean

top-standin: $(WGS_TOP_STANDIN)/wgs_bank.lef $(WGS_TOP_STANDIN)/wgs_resv.lef

$(WGS_TOP_STANDIN)/wgs_bank.lef $(WGS_TOP_STANDIN)/wgs_bank_ss.lib $(WGS_TOP_STANDIN)/wgs_bank_ff.lib &: \
    $(WGS_TOP_DIR)/standin.py $(WGS_TOP_ROOT)/rtl/wgs_bank.v
	python3 $(WGS_TOP_DIR)/standin.py --rtl $(WGS_TOP_ROOT)/rtl/wgs_bank.v --module wgs_bank --out $(WGS_TOP_STANDIN)

$(WGS_TOP_STANDIN)/wgs_resv.lef $(WGS_TOP_STANDIN)/wgs_resv_ss.lib $(WGS_TOP_STANDIN)/wgs_resv_ff.lib &: \
    $(WGS_TOP_DIR)/standin.py $(WGS_TOP_ROOT)/rtl/wgs_resv.v
	python3 $(WGS_TOP_DIR)/standin.py --rtl $(WGS_TOP_ROOT)/rtl/wgs_resv.v --module wgs_resv --out $(WGS_TOP_STANDIN)

# B0 takes no stand-in: without the banks' hand-off, wgs_resv's B0 hand-off or the B0 copy of
# the RTL it stops here.
WGS_TOP_B0_INPUTS := $(WGS_TOP_ROOT)/build/wgs_bank/final.gds \
  $(addprefix $(WGS_TOP_ROOT)/build/wgs_bank/views/wgs_bank,.lef _ss.lib _tt.lib _ff.lib) \
  $(WGS_TOP_RESV_B0)/final.gds $(addprefix $(WGS_TOP_RESV_B0)/views/wgs_resv,.lef _ss.lib _tt.lib _ff.lib) \
  $(WGS_TOP_ROOT)/build/b0/rtl/wgs_top.v
top-synth: top-standin
	$(if $(filter B0,$(WGS_TOP_REVISION)),for file in $(WGS_TOP_B0_INPUTS); do \
	  test -f $$file || { echo "top at B0: no $$file"; exit 1; }; done)
	@$(call wgs_top_restart,1_1_yosys_canonicalize.rtlil,$(WGS_TOP_DIR)/config.mk)
	$(WGS_TOP_ORFS) synth
	cp -p $(WGS_TOP_RESULTS)/1_2_yosys.v $(WGS_TOP_WORK)/synth.v

top-floorplan: top-synth
	@$(call wgs_top_restart,2_1_floorplan.odb,$(WGS_TOP_DIR)/floorplan.tcl $(WGS_TOP_DIR)/pins.tcl \
	  $(WGS_TOP_ROOT)/flow/scripts/scan_swap.tcl)
	$(WGS_TOP_ORFS) floorplan

top-place: top-floorplan
	@$(call wgs_top_restart,3_3_place_gp.odb,$(WGS_TOP_DIR)/scan_stitch.tcl $(WGS_TOP_ROOT)/flow/scripts/scan_procs.tcl)
	@$(call wgs_top_restart,3_4_place_resized.odb,$(WGS_TOP_DIR)/partition_slew.tcl \
	  $(WGS_TOP_DIR)/resize_pre.tcl $(WGS_TOP_DIR)/constant_nets.tcl)
	@$(call wgs_top_restart,3_5_place_dp.odb,$(WGS_TOP_DIR)/release_regions.tcl $(WGS_TOP_DIR)/place_report.tcl)
	$(WGS_TOP_ORFS) place

top-cts: top-place
	@$(call wgs_top_restart,4_1_cts.odb,$(WGS_TOP_ROOT)/flow/scripts/cts_pre.tcl $(WGS_TOP_ROOT)/flow/scripts/cts_post.tcl \
	  $(WGS_TOP_DIR)/cts_post.tcl $(WGS_TOP_ROOT)/flow/scripts/hold_from_route.tcl \
	  $(WGS_TOP_ROOT)/flow/scripts/clock_regions.tcl $(WGS_TOP_ROOT)/flow/scripts/balance_regions.tcl \
	  $(WGS_TOP_DIR)/clock_trunk.tcl $(WGS_TOP_DIR)/partition_slew.tcl)
	$(WGS_TOP_ORFS) cts

# Global route alone, to judge a run before its detailed route.
top-grt: top-cts
	$(WGS_TOP_ORFS) grt

top-route: top-cts
	$(WGS_TOP_ORFS) NUM_CORES=$(WGS_TOP_ROUTE_CORES) route

top-finish: top-route
	$(WGS_TOP_ORFS) finish

# ROUTED ECO
# As for the partitions: the base route is repaired in the flow variant eco (eco_timing.tcl), and
# the flow's own stages fill, report and stream it. It is run by hand, and WGS_TOP_HANDOFF=eco
# hands its result off.
WGS_TOP_ECO     := $(WGS_TOP_WORK)/results/asap7/wgs_top/eco
WGS_TOP_OBJECTS := $(WGS_TOP_WORK)/objects/asap7/wgs_top
# The top hands off the threshold-voltage ECO's variant (vt); base hands off the route as it came.
WGS_TOP_HANDOFF ?= vt

.PHONY: top-eco
top-eco: top-route
	rm -rf $(WGS_TOP_ECO) $(WGS_TOP_OBJECTS)/eco
	mkdir -p $(WGS_TOP_ECO)
	cp -r $(WGS_TOP_OBJECTS)/base $(WGS_TOP_OBJECTS)/eco
	cp $(WGS_TOP_RESULTS)/5_route.odb $(WGS_TOP_RESULTS)/5_route.sdc $(WGS_TOP_ECO)/
	$(WGS_TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(WGS_TOP_ROOT)/flow/scripts/eco_timing.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco
	$(WGS_TOP_ORFS) FLOW_VARIANT=eco do-finish do-gds

# THRESHOLD-VOLTAGE ECO
# As for the partitions (vt_eco.tcl): cells on the paths that miss setup go from LVT to SLVT,
# and with WGS_VT_HOLD = 1 cells on the paths under the hold margin go one flavour slower, with
# scan_en and test_mode free so that the shift paths count too. No wire changes. The base
# route's parasitics are extracted on their own (extract_spef.tcl), without the base's finish
# stage; the variant vt then fills, reports and streams. WGS_TOP_HANDOFF=vt hands it off.
WGS_TOP_VT := $(WGS_TOP_WORK)/results/asap7/wgs_top/vt
.PHONY: top-vt-eco
top-vt-eco: top-route
	$(MAKE) --no-print-directory $(WGS_TOP_VT)/6_final.gds

$(WGS_TOP_VT)/6_final.gds: $(WGS_TOP_RESULTS)/5_route.odb $(WGS_TOP_ROOT)/flow/scripts/vt_eco.tcl \
    $(WGS_TOP_ROOT)/flow/scripts/extract_spef.tcl
	$(WGS_TOP_ORFS) run RUN_SCRIPT=$(WGS_TOP_ROOT)/flow/scripts/extract_spef.tcl \
	  RUN_LOG_NAME_STEM=5_4_extract WGS_SPEF_OUT=$(WGS_TOP_RESULTS)/5_route.spef
	rm -rf $(WGS_TOP_VT) $(WGS_TOP_OBJECTS)/vt $(WGS_TOP_WORK)/logs/asap7/wgs_top/vt \
	  $(WGS_TOP_WORK)/reports/asap7/wgs_top/vt
	mkdir -p $(WGS_TOP_VT)
	cp -r $(WGS_TOP_OBJECTS)/base $(WGS_TOP_OBJECTS)/vt
	cp $(WGS_TOP_RESULTS)/5_route.odb $(WGS_TOP_RESULTS)/5_route.sdc $(WGS_TOP_VT)/
	$(WGS_TOP_ORFS) FLOW_VARIANT=vt run RUN_SCRIPT=$(WGS_TOP_ROOT)/flow/scripts/vt_eco.tcl \
	  RUN_LOG_NAME_STEM=5_5_vt_eco WGS_VT_SPEF=$(WGS_TOP_RESULTS)/5_route.spef \
	  WGS_VT_HOLD=1 WGS_VT_FREE_PORTS='scan_en test_mode'
	$(WGS_TOP_ORFS) FLOW_VARIANT=vt do-finish do-gds

# Sign-off reads the top's synthesized netlist, final database and GDS under build/wgs_top/
# (build/b0/wgs_top/ at B0), and the hand-off package its views as well.
top-handoff: $(if $(filter vt,$(WGS_TOP_HANDOFF)),top-vt-eco,top-finish)
	cp $(WGS_TOP_WORK)/results/asap7/wgs_top/$(WGS_TOP_HANDOFF)/6_final.odb $(WGS_TOP_WORK)/final.odb
	cp $(WGS_TOP_WORK)/results/asap7/wgs_top/$(WGS_TOP_HANDOFF)/6_final.gds $(WGS_TOP_WORK)/final.gds
	$(MAKE) --no-print-directory top-views

# THE TOP AT B0
# B0 changes wgs_resv alone (eco/b0_rtl.patch touches the package and wgs_resv's files), and B0's
# wgs_resv is an ECO inside A0's outline, pins and blockages. So the top at B0 is A0's handed-off
# top with B0's wgs_resv in it, as a stepping that changes one partition is: the top is
# synthesized again from the B0 copy, and its netlist must equal A0's but for the attributes
# that name source files; B0's abstract must equal A0's; A0's final results then go into B0's
# work area, where the GDS is streamed again with B0's wgs_resv and the views are written on
# B0's partition views. Sign-off at B0 then times the top against B0's partition. A difference
# in either comparison stops the target, and the top at B0 must then be built whole (top-handoff
# REVISION=B0).
# $(1) and $(2) are the netlists, $(3) a prefix for the stripped copies.
wgs_top_same_netlist = grep -v '^ *(\*' $(1) > $(3)_a0.stripped && grep -v '^ *(\*' $(2) > $(3)_b0.stripped && \
	{ cmp $(3)_a0.stripped $(3)_b0.stripped || { echo "top at B0: the top's netlist differs from A0's"; exit 1; }; }
WGS_TOP_B0_VARIANT := $(WGS_TOP_WORK_B0)/results/asap7/wgs_top/$(WGS_TOP_HANDOFF)
WGS_TOP_A0_VARIANT := $(WGS_TOP_WORK_A0)/results/asap7/wgs_top/$(WGS_TOP_HANDOFF)
.PHONY: top-b0 top-b0-stream
top-b0:
	test -f $(WGS_TOP_WORK_A0)/final.odb || { echo "top at B0: no A0 hand-off of the top"; exit 1; }
	test -f $(WGS_TOP_A0_VARIANT)/6_final.def || { echo "top at B0: no $(WGS_TOP_A0_VARIANT)/6_final.def"; exit 1; }
	$(MAKE) --no-print-directory top-synth REVISION=B0
	$(call wgs_top_same_netlist,$(WGS_TOP_WORK_A0)/synth.v,$(WGS_TOP_WORK_B0)/synth.v,$(WGS_TOP_WORK_B0)/synth)
	cmp $(WGS_TOP_ROOT)/build/wgs_resv/views/wgs_resv.lef $(WGS_TOP_RESV_B0)/views/wgs_resv.lef || \
	  { echo "top at B0: B0's abstract of wgs_resv differs from A0's"; exit 1; }
	rm -rf $(WGS_TOP_B0_VARIANT) $(WGS_TOP_WORK_B0)/objects/asap7/wgs_top/$(WGS_TOP_HANDOFF)
	mkdir -p $(dir $(WGS_TOP_B0_VARIANT)) $(WGS_TOP_WORK_B0)/objects/asap7/wgs_top
	cp -r $(WGS_TOP_A0_VARIANT) $(WGS_TOP_B0_VARIANT)
	cp -r $(WGS_TOP_WORK_A0)/objects/asap7/wgs_top/$(WGS_TOP_HANDOFF) $(WGS_TOP_WORK_B0)/objects/asap7/wgs_top/
	rm -f $(WGS_TOP_B0_VARIANT)/6_final.gds $(WGS_TOP_B0_VARIANT)/6_1_merged.gds
	$(MAKE) --no-print-directory top-b0-stream REVISION=B0
	cp $(WGS_TOP_B0_VARIANT)/6_final.odb $(WGS_TOP_WORK_B0)/final.odb
	cp $(WGS_TOP_B0_VARIANT)/6_final.gds $(WGS_TOP_WORK_B0)/final.gds
	$(MAKE) --no-print-directory top-views REVISION=B0

top-b0-stream:
	$(WGS_TOP_ORFS) FLOW_VARIANT=$(WGS_TOP_HANDOFF) do-gds

# The comparison must fail on A0's netlist against a copy with one cell of another size
# (WGS_TOP_B0_BAD_NETLIST names another A0 netlist).
WGS_TOP_B0_BAD_NETLIST ?= $(WGS_TOP_WORK_A0)/synth.v
WGS_TOP_B0_BAD := $(WGS_TOP_ROOT)/build/top-b0-bad
.PHONY: top-b0-bad
top-b0-bad:
	rm -rf $(WGS_TOP_B0_BAD)
	mkdir -p $(WGS_TOP_B0_BAD)
	sed '0,/BUFx2_ASAP7_75t_L/s//BUFx3_ASAP7_75t_L/' $(WGS_TOP_B0_BAD_NETLIST) > $(WGS_TOP_B0_BAD)/synth.v
	! cmp -s $(WGS_TOP_B0_BAD_NETLIST) $(WGS_TOP_B0_BAD)/synth.v
	if ( $(call wgs_top_same_netlist,$(WGS_TOP_B0_BAD_NETLIST),$(WGS_TOP_B0_BAD)/synth.v,$(WGS_TOP_B0_BAD)/synth) ) \
	  > $(WGS_TOP_B0_BAD)/compare.log 2>&1; then echo "the netlist comparison passed a changed netlist"; exit 1; fi
	grep "the top's netlist differs from A0's" $(WGS_TOP_B0_BAD)/compare.log

# VIEWS
# As the partitions' (views.tcl), from the handed-off final database.
.PHONY: top-views
top-views:
	for corner in ss tt ff; do \
	  $(WGS_TOP_ORFS) FLOW_VARIANT=$(WGS_TOP_HANDOFF) run RUN_SCRIPT=$(WGS_TOP_ROOT)/flow/scripts/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner WGS_VIEW_CORNER=$$corner WGS_VIEWS=$(WGS_TOP_WORK)/views \
	    || exit 1; \
	done

# FLOORPLAN CHECK
# Outline, partition row, channels and pin sides of the top's floorplan. The check must fail on
# a copy with u_bank3 moved 6 um east.
.PHONY: top-check top-check-bad
top-check: top-floorplan
	$(WGS_TOP_ORFS) run RUN_SCRIPT=$(WGS_TOP_ROOT)/scripts/check_top_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_top_floorplan

top-check-bad: top-floorplan
	$(WGS_TOP_ORFS) run RUN_SCRIPT=$(WGS_TOP_ROOT)/scripts/break_top_floorplan.tcl \
	  RUN_LOG_NAME_STEM=break_top_floorplan
	if $(WGS_TOP_ORFS) run RUN_SCRIPT=$(WGS_TOP_ROOT)/scripts/check_top_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_top_floorplan_bad CHECK_ODB=$(WGS_TOP_RESULTS)/2_1_floorplan_bad.odb; \
	then echo "check_top_floorplan passed a broken floorplan"; exit 1; fi

top-image: $(WGS_TOP_IMAGE)

$(WGS_TOP_IMAGE): $(WGS_TOP_RESULTS)/3_place.odb $(WGS_TOP_DIR)/image.py
	mkdir -p $(dir $@)
	klayout -zz -r $(WGS_TOP_DIR)/image.py -rd boxes=$(WGS_TOP_RESULTS)/3_place.boxes -rd out=$@

# The routed and filled top, drawn from its final DEF with the partitions' abstracts.
WGS_TOP_ROUTED_IMAGE := $(WGS_TOP_ROOT)/doc/images/wgs_top_routed.png
.PHONY: top-routed-picture
top-routed-picture:
	mkdir -p $(dir $(WGS_TOP_ROUTED_IMAGE))
	klayout -zz -r $(WGS_TOP_ROOT)/scripts/layout_picture.py -rd style=routed \
	  -rd def_file=$(WGS_TOP_WORK)/results/asap7/wgs_top/$(WGS_TOP_HANDOFF)/6_final.def \
	  -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $(WGS_TOP_ROOT)/build/wgs_bank/views/wgs_bank.lef $(WGS_TOP_ROOT)/build/wgs_resv/views/wgs_resv.lef" \
	  -rd out=$(WGS_TOP_ROUTED_IMAGE)

top-clean:
	rm -rf $(WGS_TOP_WORK)/results $(WGS_TOP_WORK)/logs $(WGS_TOP_WORK)/reports $(WGS_TOP_WORK)/objects
