FLOW_HOME ?= /opt/orfs/flow

# Runs repeat exactly only at a fixed thread count: eight for a bank and seven for wgs_resv,
# which share the machine's fifteen cores.
CORES_wgs_bank ?= 8
CORES_wgs_resv ?= 7
WORK ?= $(CURDIR)/build

# CONTENT DATES
# A checkout laid anew takes back the dates of the build that it matches, file by file, so that
# a kept build folder is redone only where a file's content changed (scripts/content_dates.py).
CONTENT_DATES := $(shell python3 $(CURDIR)/scripts/content_dates.py $(WORK)/content-dates.json 2>&1)
ifeq ($(filter content,$(firstword $(CONTENT_DATES))),)
$(warning content dates failed, so stages may be redone by date alone: $(CONTENT_DATES))
endif
RTL_STANDIN ?=

# The platform overwrites these two from a design's config, so they are given here. Unlike the
# platform's list, SDFH is left free, so that the resizer can size the scan flops: every flop
# of a partition is one after the scan swap. DFFHQx4 has no scan twin. LVT is the primary
# flavour and SLVT serves critical paths; RVT stays loaded only for the ICG that the clock gate
# wrapper names.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
PLATFORM_TCL := $(CURDIR)/flow/scripts/platform.tcl

SDC_wgs_bank ?= $(CURDIR)/flow/sdc/wgs_bank_func.sdc
SDC_wgs_resv ?= $(CURDIR)/flow/sdc/wgs_resv_func.sdc

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(WORK)/$(1) \
	NUM_CORES=$(CORES_$(1)) DONT_USE_CELLS='$(DONT_USE)' PLATFORM_TCL=$(PLATFORM_TCL) \
	SDC_FILE=$(SDC_$(1)) RTL_STANDIN=$(RTL_STANDIN) $(2)

results = $(WORK)/$(1)/results/asap7/$(1)/base

# STAGES
# bank-synth, bank-floorplan, bank-place and any other ORFS target, the same for resv. ORFS
# keeps a database after every step and reruns from the first step whose inputs are newer.
# Some hook scripts are make dependencies of their step (FOOTPRINT_TCL, MACRO_PLACEMENT_TCL,
# PDN_TCL and PRE_GLOBAL_ROUTE_TCL, so a newer grt_pre.tcl reruns global and detailed route);
# the others are not: after changing one, rerun its stage with, for example, bank-clean_place
# bank-place. RTL_STANDIN points a run at a frozen copy of rtl/.
bank-%:
	$(call orfs,wgs_bank,$*)

resv-%:
	$(call orfs,wgs_resv,$*)

.PHONY: synth-bank synth-resv
synth-bank: bank-synth
synth-resv: resv-synth

# ROUTED ECO
# The base route's database is copied into the flow variant eco and repaired there against
# extracted parasitics (eco_timing.tcl). The flow's own stages then fill, report and stream it.
eco = $(WORK)/$(1)/results/asap7/$(1)/eco
.PHONY: bank-eco resv-eco
bank-eco resv-eco: %-eco: %-route
	rm -rf $(call eco,wgs_$*) $(WORK)/wgs_$*/objects/asap7/wgs_$*/eco
	mkdir -p $(call eco,wgs_$*)
	cp -r $(WORK)/wgs_$*/objects/asap7/wgs_$*/base $(WORK)/wgs_$*/objects/asap7/wgs_$*/eco
	cp $(call results,wgs_$*)/5_route.odb $(call results,wgs_$*)/5_route.sdc $(call eco,wgs_$*)/
	$(call orfs,wgs_$*,FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco)
	$(call orfs,wgs_$*,FLOW_VARIANT=eco do-finish do-gds)

# THRESHOLD-VOLTAGE ECO
# The base route's database is copied into the flow variant vt, where the cells on the paths
# that still miss setup go from LVT to SLVT (vt_eco.tcl). The two flavours share a layout but for
# the implant, so nothing is routed again; the flow's own stages then fill, report and stream
# the result. This is the variant that the partitions hand off.
vt = $(WORK)/$(1)/results/asap7/$(1)/vt

# Where swaps alone leave setup or slew misses, cells are resized in place on the route's own
# extraction and the nets on them routed again (route_timing.tcl, eco_route.tcl). The bank's
# global route read -65.2 ps on an SRAM's write data behind a BUFx2 hold buffer on a 35 fF net
# (grt-32). wgs_resv's route of the current RTL left 40 pins over the slew limit on one net, the
# completed node's decode into the reserved-count select (place4053, a BUFx10 on 66 loads over a
# 64 um column, 385 ps at the far pins; signoff-32), so wgs_resv takes the stage too, with
# buffering (ROUTE_BUFFERS). Its setup repair works against the route's constraints with the
# flow's loop bound of 961 ps, and took the loop from -40.5 to +6.8 ps against it (rt-8).
ROUTE_TIMING_wgs_bank ?= 1
ROUTE_TIMING_wgs_resv ?= 1
ROUTE_BUFFERS_wgs_resv ?= 1
# The repair times one corner on one extraction, and on route-31 five of the buffered loads
# read 320.7 ps at FF against the specification's 320 ps (signoff-33), where this flow's session
# reads them at 300 ps at its slow corner and 289 ps at its fast one. A 5% slew margin on the
# buffering (repair_design -slew_margin 5) left all 40 pins of the long net as they were (rt-9).
# So wgs_resv takes a second pass of the stage on its repaired route: the route is extracted
# again, and against a limit of 288 ps (10% under 320 ps, ROUTE_SLEW_LIMIT) drivers grow, a
# buffer that cannot grow moves to the middle of its loads (WGS_ROUTE_MOVE_DRIVERS), and the
# nets on the cells that changed are routed again. make resv-route-slew restarts there.
ROUTE_SLEW_LIMIT_wgs_resv ?= 288
# The bank takes the same pass with buffering. Its first pass only resizes in place, and on its
# second route (route-34) the upsized place12308 (BUFx4f) still drives one load 80 um away across
# u_sram7 and u_sram2 with 1,068 ps of slew, the one setup miss (-71.7 ps) and the worst of the
# 31 slew pins of signoff-34. make bank-route-slew restarts there.
ROUTE_SLEW_LIMIT_wgs_bank ?= 288

# wgs_resv's route also takes the hold pass of vt_eco.tcl (WGS_VT_HOLD): with the RTL of the
# twelfth pass its scan input scan_in[0] reached the chain's first flop at -5.5 ps at SS, where
# the port buffer alone drives a long wire (vt-14).
VT_HOLD_wgs_bank ?= 0
VT_HOLD_wgs_resv ?= 1
route_timing = $(call orfs,$(1),FLOW_VARIANT=vt run RUN_SCRIPT=$(CURDIR)/flow/scripts/extract_spef.tcl \
	  RUN_LOG_NAME_STEM=5_6_extract WGS_SPEF_OUT=$(call vt,$(1))/route_timing.spef) && \
	$(call orfs,$(1),FLOW_VARIANT=vt run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_timing.tcl \
	  RUN_LOG_NAME_STEM=5_6_route_timing WGS_ROUTE_SPEF=$(call vt,$(1))/route_timing.spef \
	  $(if $(ROUTE_BUFFERS_$(1)),WGS_ROUTE_BUFFERS=$(ROUTE_BUFFERS_$(1)))) && \
	MALLOC_ARENA_MAX=2 $(call orfs,$(1),FLOW_VARIANT=vt run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_7_route_again \
	  WGS_ECO_ROUTE_IN=route_timed.odb)
# The second pass on the repaired route (vt/5_route.odb, written by eco_route.tcl), with buffering
# at both levels. It writes vt/route_timed.odb anew, the restart point of bank-route-again. Its
# route clears every signal wire at both levels (WGS_ECO_ROUTE_ALL): around the kept wires the
# 12 nets of wgs_resv's pass stopped on DRT-1231 and then held 16 to 18 violations from one
# iteration to the next, twice (route-33, route-35), where a whole route of wgs_resv ends clean
# in about an hour.
route_slew_route = MALLOC_ARENA_MAX=2 $(call orfs,$(1),FLOW_VARIANT=vt run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_9_route_slew \
	  WGS_ECO_ROUTE_IN=route_timed.odb WGS_ECO_ROUTE_ALL=1)
route_slew = $(call orfs,$(1),FLOW_VARIANT=vt run RUN_SCRIPT=$(CURDIR)/flow/scripts/extract_spef.tcl \
	  RUN_LOG_NAME_STEM=5_8_extract WGS_SPEF_OUT=$(call vt,$(1))/route_slew.spef) && \
	$(call orfs,$(1),FLOW_VARIANT=vt run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_timing.tcl \
	  RUN_LOG_NAME_STEM=5_8_route_slew WGS_ROUTE_SPEF=$(call vt,$(1))/route_slew.spef \
	  WGS_ROUTE_SLEW_LIMIT=$(ROUTE_SLEW_LIMIT_$(1)) WGS_ROUTE_MOVE_DRIVERS=1 WGS_ROUTE_BUFFERS=1) && \
	$(call route_slew_route,$(1))
# Restarts at the second pass, on the repaired route that the first pass's route wrote;
# %-route-slew-again restarts at the second pass's route, on its sizing (route_timed.odb).
.PHONY: bank-route-slew resv-route-slew bank-route-slew-again resv-route-slew-again
bank-route-slew resv-route-slew: %-route-slew:
	test $(call vt,wgs_$*)/5_route.odb -nt $(call vt,wgs_$*)/route_timing.spef || \
	  { echo "no repaired route of wgs_$* in $(call vt,wgs_$*)"; exit 1; }
	$(call route_slew,wgs_$*)
	$(call orfs,wgs_$*,FLOW_VARIANT=vt do-finish do-gds)
	$(call handoff_copy,$*)
bank-route-slew-again resv-route-slew-again: %-route-slew-again:
	test $(call vt,wgs_$*)/route_timed.odb -nt $(call vt,wgs_$*)/route_slew.spef || \
	  { echo "no sized second pass of wgs_$* in $(call vt,wgs_$*)"; exit 1; }
	$(call route_slew_route,wgs_$*)
	$(call orfs,wgs_$*,FLOW_VARIANT=vt do-finish do-gds)
	$(call handoff_copy,$*)

.PHONY: bank-vt-eco resv-vt-eco
bank-vt-eco resv-vt-eco: %-vt-eco: %-finish
	rm -rf $(call vt,wgs_$*) $(WORK)/wgs_$*/objects/asap7/wgs_$*/vt
	mkdir -p $(call vt,wgs_$*)
	cp -r $(WORK)/wgs_$*/objects/asap7/wgs_$*/base $(WORK)/wgs_$*/objects/asap7/wgs_$*/vt
	cp $(call results,wgs_$*)/5_route.odb $(call results,wgs_$*)/5_route.sdc $(call vt,wgs_$*)/
	$(call orfs,wgs_$*,FLOW_VARIANT=vt run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_eco.tcl \
	  RUN_LOG_NAME_STEM=5_5_vt_eco WGS_VT_SPEF=$(call results,wgs_$*)/6_final.spef \
	  WGS_VT_HOLD=$(VT_HOLD_wgs_$*) WGS_VT_FREE_PORTS='scan_en test_mode')
	$(if $(filter 1,$(ROUTE_TIMING_wgs_$*)),$(call route_timing,wgs_$*))
	$(if $(ROUTE_SLEW_LIMIT_wgs_$*),$(call route_slew,wgs_$*))
	$(call orfs,wgs_$*,FLOW_VARIANT=vt do-finish do-gds)

# HAND-OFF
# Sign-off reads the synthesized netlist, the final database and the GDS under build/<level>/,
# and the top reads each partition's LEF and Liberty views from build/<level>/views/. They come
# from the threshold-voltage ECO's variant vt; HANDOFF_VARIANT=base hands off the route as it
# came. The ECO stage with a full reroute (make bank-eco, resv-eco) moved wgs_resv's slack from
# -13.1 to -30.7 ps in the second pass (with the flow's loop bound), so it is run by hand, and
# HANDOFF_VARIANT=eco hands its result off.
HANDOFF_VARIANT ?= vt
handoff_dir = $(WORK)/$(1)/results/asap7/$(1)/$(HANDOFF_VARIANT)
.PHONY: bank-handoff resv-handoff bank-views resv-views
handoff_copy = $(MAKE) --no-print-directory $(1)-views && \
	cp $(call results,wgs_$(1))/1_2_yosys.v $(WORK)/wgs_$(1)/synth.v && \
	WGS_ECO_IN=$(call handoff_dir,wgs_$(1))/6_final.odb WGS_ECO_OUT=$(WORK)/wgs_$(1)/final.odb \
	  openroad -no_init -no_splash -exit $(CURDIR)/flow/scripts/supply_eco.tcl && \
	cp $(call handoff_dir,wgs_$(1))/6_final.gds $(WORK)/wgs_$(1)/final.gds
bank-handoff resv-handoff: %-handoff: %-finish $(if $(filter vt,$(HANDOFF_VARIANT)),%-vt-eco)
	$(call handoff_copy,$*)

# The bank's second route from its sized route (vt/route_timed.odb) on, with the flow's last
# stages and the hand-off, so that a stopped run restarts there: that route clears every signal
# wire and takes about as long as the first. bank-route-again-finish restarts after the route
# (vt/5_route.odb written by it).
.PHONY: bank-route-again bank-route-again-finish
bank-route-again:
	test -f $(call vt,wgs_bank)/route_timed.odb || { echo "no sized bank route in $(call vt,wgs_bank)"; exit 1; }
	MALLOC_ARENA_MAX=2 $(call orfs,wgs_bank,FLOW_VARIANT=vt run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_7_route_again \
	  WGS_ECO_ROUTE_IN=route_timed.odb)
	$(MAKE) --no-print-directory bank-route-again-finish

bank-route-again-finish:
	grep -q 'FLW-0741' $(WORK)/wgs_bank/logs/asap7/wgs_bank/vt/5_7_route_again.log && \
	  test $(call vt,wgs_bank)/5_route.odb -nt $(call vt,wgs_bank)/route_timed.odb || \
	  { echo "the bank's second route has not written its database"; exit 1; }
	$(call orfs,wgs_bank,FLOW_VARIANT=vt do-finish do-gds)
	$(call handoff_copy,bank)

# The views come from the handed-off final database, or from another stage of the base run with
# WGS_VIEW_SOURCE (4_cts lets the top start before the partition is routed).
bank-views resv-views: %-views:
	for corner in ss tt ff; do \
	  $(call orfs,wgs_$*,$(if $(WGS_VIEW_SOURCE),,FLOW_VARIANT=$(HANDOFF_VARIANT)) run \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    WGS_VIEW_CORNER=$$corner WGS_VIEWS=$(WORK)/wgs_$*/views) || exit 1; \
	done

# RESERVATION LOOP
# The loop's routed slack on a final database (review finding DR-8), by default the handed-off
# one, fails under the specification's 100 ps at the slow corner. LOOP_VARIANT=b0 checks B0,
# which is held to the same margin.
LOOP_VARIANT ?= $(HANDOFF_VARIANT)
LOOP_MARGIN  ?= 100
loop_slack = $(call orfs,wgs_resv,FLOW_VARIANT=$(LOOP_VARIANT) run \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/loop_slack.tcl RUN_LOG_NAME_STEM=$(1) WGS_LOOP_MARGIN=$(2))
.PHONY: resv-loop resv-loop-bad
resv-loop:
	$(call loop_slack,loop_slack,$(LOOP_MARGIN))

# The check must fail on a margin of a whole period, which no path into a register keeps.
resv-loop-bad:
	if $(call loop_slack,loop_slack_bad,1111); then \
	  echo "loop_slack passed a margin of 1111 ps"; exit 1; fi
	grep 'under the 1111 ps margin' $(WORK)/wgs_resv/logs/asap7/wgs_resv/$(LOOP_VARIANT)/loop_slack_bad.log

# PLACED TIMING
.PHONY: bank-timing resv-timing
bank-timing resv-timing: %-timing:
	$(call orfs,wgs_$*,run RUN_SCRIPT=$(CURDIR)/flow/scripts/placed_timing.tcl \
		RUN_LOG_NAME_STEM=3_placed_timing)

# FLOORPLAN AND SCAN TARGETS
.PHONY: check-floorplan bank-check resv-check check-floorplan-bad
check-floorplan: bank-check resv-check top-check

bank-check resv-check: %-check:
	$(call orfs,wgs_$*,run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan)

# The check must fail on a copy of the placed bank with one SRAM turned R180.
check-floorplan-bad:
	$(call orfs,wgs_bank,run RUN_SCRIPT=$(CURDIR)/scripts/break_floorplan.tcl \
		RUN_LOG_NAME_STEM=break_floorplan)
	if $(call orfs,wgs_bank,run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan_bad CHECK_ODB=$(call results,wgs_bank)/3_place_bad.odb); \
	then echo "check_floorplan passed a broken floorplan"; exit 1; fi

# PICTURES
.PHONY: bank-picture resv-picture
bank-picture resv-picture: %-picture:
	$(call orfs,wgs_$*,run RUN_SCRIPT=$(CURDIR)/scripts/layout_def.tcl RUN_LOG_NAME_STEM=layout_def)
	mkdir -p $(CURDIR)/doc/images
	klayout -zz -r $(CURDIR)/scripts/layout_picture.py \
		-rd def_file=$(call results,wgs_$*)/3_place.def \
		-rd lefs="$$(cat $(call results,wgs_$*)/3_place.lefs)" \
		-rd out=$(CURDIR)/doc/images/wgs_$*_placed.png

# The routed and filled partition of the handed-off variant, drawn from its final DEF.
.PHONY: bank-routed-picture resv-routed-picture
bank-routed-picture resv-routed-picture: %-routed-picture:
	$(call orfs,wgs_$*,run RUN_SCRIPT=$(CURDIR)/scripts/layout_def.tcl RUN_LOG_NAME_STEM=layout_def)
	mkdir -p $(CURDIR)/doc/images
	klayout -zz -r $(CURDIR)/scripts/layout_picture.py -rd style=routed \
		-rd def_file=$(call handoff_dir,wgs_$*)/6_final.def \
		-rd lefs="$$(cat $(call results,wgs_$*)/3_place.lefs)" \
		-rd out=$(CURDIR)/doc/images/wgs_$*_routed.png

# CI
# The bank through global placement in a fresh work area. Fails on a constraint that matches
# nothing, an unconstrained endpoint, an illegal macro or an unconnected supply. Global
# placement runs without its timing and routability passes, which took 13 of its 15 minutes
# and decide none of these.
CI_WORK := $(WORK)/ci
CI_LOGS := $(CI_WORK)/wgs_bank/logs/asap7/wgs_bank/base
.PHONY: ci-bank
ci-bank:
	rm -rf $(CI_WORK)/wgs_bank
	$(MAKE) --no-print-directory WORK=$(CI_WORK) SKIP_REPORT_METRICS=1 GPL_TIMING_DRIVEN=0 \
		GPL_ROUTABILITY_DRIVEN=0 bank-3_3_place_gp
	! grep -E 'STA-0(349|361|363|366|471|472|473)' $(CI_LOGS)/*.log
	$(MAKE) --no-print-directory WORK=$(CI_WORK) bank-run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_gate.tcl RUN_LOG_NAME_STEM=ci_gate
	$(MAKE) --no-print-directory WORK=$(CI_WORK) bank-run \
		RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=ci_check_floorplan \
		CHECK_ODB=$(CI_WORK)/wgs_bank/results/asap7/wgs_bank/base/3_3_place_gp.odb \
		CHECK_GROUPS="macros pins scan layers"

# B0 STEPPING
# The A0 RTL stays frozen. B0 is a copy of it under build/b0/, with the testbench and the model,
# to which make applies every eco/*.patch in name order. A patch also brings a copy of any other
# folder that it touches. Its base never moves, so a patch must apply exactly, and a hunk that
# needs fuzz or an offset stops the build.
B0_WORK    := $(CURDIR)/build/b0
B0_PATCHES := $(sort $(wildcard $(CURDIR)/eco/*.patch))

# $(1) is the copy's folder and $(2) the patches.
b0_apply = ( mkdir -p $(1) && \
	for dir in $$( { echo rtl; echo model; echo tb; sed -n 's|^+++ b/\([^/]*\)/.*|\1|p' $(2); } | sort -u); do \
	  rm -rf $(1)/$$dir && cp -r $$dir $(1)/ || exit 1; \
	done && \
	for patch in $(2); do \
	  echo "applying $$patch"; \
	  if ! patch -p1 -F0 --batch --forward --no-backup-if-mismatch -r - -d $(1) -i $$patch \
	      > $(1)/patch.log 2>&1 || grep -q -E 'offset|fuzz' $(1)/patch.log; then \
	    cat $(1)/patch.log; \
	    echo "$$patch does not apply exactly to the frozen sources"; \
	    exit 1; \
	  fi; \
	done )

.PHONY: b0-rtl b0-rtl-bad b0-synth
b0-rtl:
	test -n "$(B0_PATCHES)"
	$(call b0_apply,$(B0_WORK),$(B0_PATCHES))

# The copy must fail on the RTL patch with one line of its context changed.
B0_BAD := $(CURDIR)/build/b0-bad
b0-rtl-bad:
	rm -rf $(B0_BAD)
	mkdir -p $(B0_BAD)
	sed 's|^   // STAGE AHEAD OF THE LOOP$$|   // STAGE AHEAD OF THE LOOPS|' eco/b0_rtl.patch > $(B0_BAD)/broken.patch
	! cmp -s eco/b0_rtl.patch $(B0_BAD)/broken.patch
	if $(call b0_apply,$(B0_BAD)/copy,$(B0_BAD)/broken.patch) > $(B0_BAD)/apply.log 2>&1; then \
	  echo "b0-rtl applied a broken patch"; exit 1; fi
	grep 'does not apply exactly' $(B0_BAD)/apply.log

# wgs_resv synthesized from the B0 copy, in a work area of its own and on two cores.
b0-synth: b0-rtl
	$(MAKE) --no-print-directory WORK=$(B0_WORK)/flow RTL_STANDIN=$(B0_WORK)/rtl CORES_wgs_resv=2 \
	  resv-synth

# B0 ECO
# B0 goes into A0's signed-off wgs_resv as a functional ECO in the flow variant b0, from the
# database that A0 hands off (build/wgs_resv/final.odb). The patch is made, placed and routed
# globally in one session (b0_eco.tcl). The detailed router then runs on the whole patched
# database, and fill goes back in (eco_route.tcl). The flow's own stages report and stream the result. The
# final database is simulated against the B0 netlist again, its changed roots are proved equal
# to it, and its cells are counted against A0. Every step runs on seven threads, as A0's, so
# that a run repeats exactly (four before the eleventh pass). Note that the detailed router on
# the whole database takes about as much memory as A0's own route (16.7 GB at its peak), so the
# route step needs 18 GB of the machine. MALLOC_ARENA_MAX=2 keeps the allocator's arenas from
# adding to that.
A0_FINAL   := $(WORK)/wgs_resv/final.odb
A0_SDC     := $(call results,wgs_resv)/5_route.sdc
B0_SYNTH   := $(B0_WORK)/flow/wgs_resv/results/asap7/wgs_resv/base/1_synth.odb
B0_RESULTS := $(WORK)/wgs_resv/results/asap7/wgs_resv/b0
B0_HANDOFF := $(B0_WORK)/wgs_resv
B0_LIMIT   ?= 300
B0_SETUP_MARGIN ?= 50
B0_ROUTE_MARGIN ?= 20
B0_CHECKED ?= $(B0_RESULTS)/6_final.odb

$(B0_SYNTH): $(B0_PATCHES)
	$(MAKE) --no-print-directory b0-synth

b0_run = $(call orfs,wgs_resv,FLOW_VARIANT=b0 run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl \
	RUN_LOG_NAME_STEM=$(2) WGS_ECO_START=$(A0_FINAL) WGS_ECO_NETLIST=$(B0_SYNTH) $(3))

.PHONY: resv-b0-eco resv-b0-route resv-b0-check resv-b0-check-bad resv-b0-count \
	resv-b0-count-bad resv-b0-handoff
resv-b0-eco resv-b0-route resv-b0-check resv-b0-check-bad resv-b0-count resv-b0-count-bad \
	resv-b0-views: CORES_wgs_resv = 7

resv-b0-eco: $(B0_SYNTH)
	test -f $(A0_FINAL) || { echo "no routed A0 database at $(A0_FINAL)"; exit 1; }
	test -f $(A0_SDC) || { echo "no A0 route constraints at $(A0_SDC)"; exit 1; }
	rm -rf $(B0_RESULTS) $(WORK)/wgs_resv/objects/asap7/wgs_resv/b0
	mkdir -p $(B0_RESULTS)
	cp -r $(WORK)/wgs_resv/objects/asap7/wgs_resv/base $(WORK)/wgs_resv/objects/asap7/wgs_resv/b0
	cp $(A0_SDC) $(B0_RESULTS)/5_route.sdc
	$(call b0_run,b0_eco,5_6_b0_eco)
	$(MAKE) --no-print-directory resv-b0-route

# From the patched database on: setup repair by sizing (b0_timing.tcl), the route, sizing again
# on the route's own extraction (route_timing.tcl) and the route of the nets that it touched, the
# flow's last stages, hand-off and checks. The first routed B0 read -95.7 ps at sign-off where
# the placement estimate had +41.0 ps, so only the routed database's parasitics close it. Both
# routes clear every signal wire and route the partition again from the global route around A0's
# clock wiring (WGS_ECO_ROUTE_ALL), so that only the clock nets that the ECO changed are routed
# again. Routed around all of A0's wires, the second stopped on DRT-1231 and then held 88
# violations from its third iteration to its 64th, twice (b0-route-4, b0-route-5), and the first
# held 930 from its sixth iteration on (b0-route-6). WGS_ECO_CLEAR_CLOCKS=1 clears the clock
# wires too.
resv-b0-route:
	$(call b0_run,b0_timing,5_6_b0_timing,WGS_B0_SETUP_MARGIN=$(B0_SETUP_MARGIN))
	MALLOC_ARENA_MAX=2 $(call b0_run,eco_route,5_7_b0_route,WGS_ECO_ROUTE_ALL=1)
	$(call b0_run,extract_spef,5_8_b0_extract,WGS_SPEF_OUT=$(B0_RESULTS)/route_timing.spef)
	$(call b0_run,route_timing,5_8_b0_route_timing,WGS_ROUTE_SETUP_MARGIN=$(B0_ROUTE_MARGIN) \
	  WGS_ROUTE_SPEF=$(B0_RESULTS)/route_timing.spef)
	$(MAKE) --no-print-directory resv-b0-finish

# From the sized route on (route_timed.odb): the second route, the flow's last stages, hand-off
# and checks. It restarts there when only these steps changed.
.PHONY: resv-b0-finish
resv-b0-finish: CORES_wgs_resv = 7
resv-b0-finish:
	test -f $(B0_RESULTS)/route_timed.odb || { echo "no sized B0 route at $(B0_RESULTS)/route_timed.odb"; exit 1; }
	MALLOC_ARENA_MAX=2 $(call b0_run,eco_route,5_9_b0_route_again,WGS_ECO_ROUTE_IN=route_timed.odb \
	  WGS_ECO_ROUTE_ALL=1)
	$(call orfs,wgs_resv,FLOW_VARIANT=b0 do-finish)
	$(MAKE) --no-print-directory resv-b0-vt

# The second route clears every signal wire again, so its parasitics are not those that the
# sizing saw: the sizing's estimate of +22.3 ps read -54.0 ps on the route (b0-route-10). As in
# A0, cells on the failing paths then go from LVT to SLVT on the route's own extraction, with
# the hold pass (vt_eco.tcl), and no wire changes. The loop is held to its 100 ps there too,
# since that route read -54.0 ps against the flow's loop bound of 150 ps, that is 96 ps.
.PHONY: resv-b0-vt
resv-b0-vt: CORES_wgs_resv = 7
resv-b0-vt:
	$(call b0_run,vt_eco,5_9_b0_vt_eco,WGS_VT_SPEF=$(B0_RESULTS)/6_final.spef \
	  WGS_VT_HOLD=1 WGS_VT_FREE_PORTS='scan_en test_mode' WGS_VT_LOOP_MARGIN=100)
	$(call orfs,wgs_resv,FLOW_VARIANT=b0 do-finish do-gds)
	$(MAKE) --no-print-directory resv-b0-handoff resv-b0-check resv-b0-count

# B0_CHECKED names another database to check, such as the patch before its route.
resv-b0-check:
	$(call b0_run,eco_check,6_b0_check,WGS_ECO_CHECKED=$(B0_CHECKED))

# The same check must fail on A0's database, which lacks the B0 change.
resv-b0-check-bad:
	if $(call b0_run,eco_check,6_b0_check_bad,WGS_ECO_CHECKED=$(A0_FINAL)); then \
	  echo "eco_check passed A0 against the B0 netlist"; exit 1; fi

resv-b0-count:
	$(call b0_run,eco_count,6_b0_count,WGS_ECO_LIMIT=$(B0_LIMIT))

# The count must fail where its limit is below what the ECO added.
resv-b0-count-bad:
	if $(call b0_run,eco_count,6_b0_count_bad,WGS_ECO_LIMIT=0); then \
	  echo "eco_count passed a limit of 0"; exit 1; fi

# The B0 sign-off configuration reads these, as A0's reads build/wgs_resv/, and the top's B0
# reads the views.
resv-b0-handoff:
	mkdir -p $(B0_HANDOFF)
	cp $(B0_WORK)/flow/wgs_resv/results/asap7/wgs_resv/base/1_2_yosys.v $(B0_HANDOFF)/synth.v
	WGS_ECO_IN=$(B0_RESULTS)/6_final.odb WGS_ECO_OUT=$(B0_HANDOFF)/final.odb \
	  openroad -no_init -no_splash -exit $(CURDIR)/flow/scripts/supply_eco.tcl
	cp $(B0_RESULTS)/6_final.gds $(B0_HANDOFF)/final.gds
	$(MAKE) --no-print-directory resv-b0-views

.PHONY: resv-b0-views
resv-b0-views:
	for corner in ss tt ff; do \
	  $(call orfs,wgs_resv,FLOW_VARIANT=b0 run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner WGS_VIEW_CORNER=$$corner WGS_VIEWS=$(B0_HANDOFF)/views) \
	    || exit 1; \
	done

include flow/wgs_top/top.mk
include model/murphi/model.mk
include flow/ci.mk
include flow/signoff.mk
include flow/handoff.mk
include scripts/levels.mk
include scripts/checks.mk
