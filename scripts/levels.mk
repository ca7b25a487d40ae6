LEVELS_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/levels
LEVELS_MAKE    := $(MAKE) --no-print-directory -f $(abspath $(firstword $(MAKEFILE_LIST)))
LEVELS_ROOT    := $(abspath $(LEVELS_SCRIPTS)/../..)
FLOW_HOME      ?= /opt/orfs/flow

LEVELS_BUILD ?= $(LEVELS_ROOT)/build
LEVELS_WORK  ?= $(LEVELS_BUILD)/levels

# FINAL RESULTS OF THE THREE LEVELS
# Final results of the variant that each level hands off.
LEVELS_VARIANT ?= $(HANDOFF_VARIANT)
levels_variant = $(if $(filter wgs_top,$(1)),$(WGS_TOP_HANDOFF),$(LEVELS_VARIANT))
levels_final = $(LEVELS_BUILD)/$(1)/results/asap7/$(1)/$(call levels_variant,$(1))/6_final.$(2)

LEVELS_TOP_V     ?= $(call levels_final,wgs_top,v)
LEVELS_BANK_V    ?= $(call levels_final,wgs_bank,v)
LEVELS_RESV_V    ?= $(call levels_final,wgs_resv,v)
LEVELS_TOP_SPEF  ?= $(call levels_final,wgs_top,spef)
LEVELS_BANK_SPEF ?= $(call levels_final,wgs_bank,spef)
LEVELS_RESV_SPEF ?= $(call levels_final,wgs_resv,spef)
LEVELS_TOP_ODB   ?= $(call levels_final,wgs_top,odb)
LEVELS_BANK_ODB  ?= $(call levels_final,wgs_bank,odb)
LEVELS_RESV_ODB  ?= $(call levels_final,wgs_resv,odb)

# LIBERTY
# The platform's file names for each flavour, and the SRAMs' typical views at every corner.
LEVELS_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
LEVELS_VTS     ?= LVT RVT SLVT
LEVELS_SRAM_LIBS ?= $(LEVELS_LIB_DIR)/fakeram7_64x256.lib $(LEVELS_LIB_DIR)/fakeram7_128x64.lib

levels_cell_libs = $(foreach vt,$(LEVELS_VTS),$(addprefix $(LEVELS_LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

LEVELS_LIBS_slow    ?= $(call levels_cell_libs,SS) $(LEVELS_SRAM_LIBS)
LEVELS_LIBS_typical ?= $(call levels_cell_libs,TT) $(LEVELS_SRAM_LIBS)
LEVELS_LIBS_fast    ?= $(call levels_cell_libs,FF) $(LEVELS_SRAM_LIBS)

# FLAT TIMING
# One sta session for each corner and mode, LEVELS_JOBS of them at a time. A session holds about 7 GB,
# so the default leaves room for the other users of the machine. At most 6 can be useful.
LEVELS_CORNERS ?= slow typical fast
LEVELS_MODES   ?= func shift
LEVELS_JOBS    ?= 3
LEVELS_TIMEOUT ?= 3h
LEVELS_FLAT    ?= $(LEVELS_WORK)/flat
LEVELS_SDC_DIR ?= $(LEVELS_ROOT)/flow/sdc

levels_sessions = $(foreach corner,$(LEVELS_CORNERS),$(foreach mode,$(LEVELS_MODES),$(corner)-$(mode)))
levels_corner = $(firstword $(subst -, ,$*))
levels_mode = $(lastword $(subst -, ,$*))

.PHONY: flat-timing flat-sessions
flat-timing:
	-@$(LEVELS_MAKE) -k -j $(LEVELS_JOBS) flat-sessions
	python3 $(LEVELS_SCRIPTS)/flat_summary.py --work $(LEVELS_FLAT) --out $(LEVELS_WORK)/flat_timing.txt \
		$(levels_sessions)

flat-sessions: $(addprefix flat-session-,$(levels_sessions))

flat-session-%:
	@echo "flat timing: $(levels_corner) $(levels_mode), log in $(LEVELS_FLAT)/$*/session.log"
	@rm -rf $(LEVELS_FLAT)/$*
	@mkdir -p $(LEVELS_FLAT)/$*
	@LEVELS_CORNER=$(levels_corner) LEVELS_MODE=$(levels_mode) LEVELS_OUT=$(LEVELS_FLAT)/$* \
	LEVELS_LIBS="$(LEVELS_LIBS_$(levels_corner))" LEVELS_SDC=$(LEVELS_SDC_DIR)/wgs_top_$(levels_mode).sdc \
	LEVELS_NETLISTS="$(LEVELS_TOP_V) $(LEVELS_BANK_V) $(LEVELS_RESV_V)" \
	LEVELS_TOP_SPEF=$(LEVELS_TOP_SPEF) LEVELS_BANK_SPEF=$(LEVELS_BANK_SPEF) LEVELS_RESV_SPEF=$(LEVELS_RESV_SPEF) \
	/usr/bin/time -f "flat timing: %e s, peak memory %M kB" \
	timeout $(LEVELS_TIMEOUT) sta -threads 1 -no_init -no_splash -exit $(LEVELS_SCRIPTS)/flat_timing.tcl \
		> $(LEVELS_FLAT)/$*/session.log 2>&1

# LEVEL FIGURES
LEVELS_FIGURES ?= $(LEVELS_WORK)/figures
levels_odb_top  = $(LEVELS_TOP_ODB)
levels_odb_bank = $(LEVELS_BANK_ODB)
levels_odb_resv = $(LEVELS_RESV_ODB)

.PHONY: level-figures
level-figures:
	rm -rf $(LEVELS_FIGURES)
	mkdir -p $(LEVELS_FIGURES)
	-@$(LEVELS_MAKE) -k -j 3 level-figures-top level-figures-bank level-figures-resv
	python3 $(LEVELS_SCRIPTS)/level_figures.py --work $(LEVELS_FIGURES) --out $(LEVELS_WORK)/figures.csv \
		--wgs_top $(LEVELS_TOP_ODB) --wgs_bank $(LEVELS_BANK_ODB) --wgs_resv $(LEVELS_RESV_ODB)

level-figures-%:
	@echo "level figures: wgs_$*, log in $(LEVELS_FIGURES)/wgs_$*.log"
	@LEVELS_LEVEL=wgs_$* LEVELS_ODB=$(levels_odb_$*) LEVELS_OUT=$(LEVELS_FIGURES)/wgs_$*.txt \
	openroad -threads 1 -no_init -no_splash -exit $(LEVELS_SCRIPTS)/level_figures.tcl > $(LEVELS_FIGURES)/wgs_$*.log 2>&1

# FAILING INPUTS
# Flat timing must fail on a bank SPEF with ten nets removed, and the level figures on a top with u_bank1
# moved 2 um east, which widens its channel to u_bank0 beyond 12 um, and on a wgs_resv with a chain of
# 3,000 hold buffers inside it, over 5% of its cells.
LEVELS_BAD ?= $(LEVELS_WORK)/bad

.PHONY: flat-timing-bad level-figures-bad
flat-timing-bad:
	rm -rf $(LEVELS_BAD)/flat
	mkdir -p $(LEVELS_BAD)/flat
	awk '/^\*D_NET/ && ++nets <= 10 { skip = 1 } !skip { print } /^\*END/ { skip = 0 }' \
		$(LEVELS_BANK_SPEF) > $(LEVELS_BAD)/flat/wgs_bank.spef
	if $(LEVELS_MAKE) flat-timing LEVELS_WORK=$(LEVELS_BAD)/flat LEVELS_CORNERS=slow LEVELS_MODES=func \
		LEVELS_BANK_SPEF=$(LEVELS_BAD)/flat/wgs_bank.spef; then \
		echo "flat timing passed a bank SPEF with ten nets removed"; exit 1; fi
	grep -E "^problem.*parasitics" $(LEVELS_BAD)/flat/flat/slow-func/result.txt

level-figures-bad:
	rm -rf $(LEVELS_BAD)/figures
	mkdir -p $(LEVELS_BAD)/figures
	LEVELS_ODB=$(LEVELS_TOP_ODB) LEVELS_INSTANCE=u_bank1 LEVELS_MOVE_UM=2 LEVELS_OUT=$(LEVELS_BAD)/figures/wgs_top.odb \
	openroad -threads 1 -no_init -no_splash -exit $(LEVELS_SCRIPTS)/move_partition.tcl > $(LEVELS_BAD)/figures/move.log 2>&1
	if $(LEVELS_MAKE) level-figures LEVELS_WORK=$(LEVELS_BAD)/figures LEVELS_TOP_ODB=$(LEVELS_BAD)/figures/wgs_top.odb \
		> $(LEVELS_BAD)/figures/level-figures.log 2>&1; then \
		echo "the level figures passed a 14 um channel"; exit 1; fi
	grep "channel between u_bank0 and u_bank1" $(LEVELS_BAD)/figures/level-figures.log
	LEVELS_ODB=$(LEVELS_RESV_ODB) LEVELS_HOLD_CELLS=3000 LEVELS_OUT=$(LEVELS_BAD)/figures/wgs_resv.odb \
	openroad -threads 1 -no_init -no_splash -exit $(LEVELS_SCRIPTS)/add_hold_chain.tcl > $(LEVELS_BAD)/figures/hold.log 2>&1
	if $(LEVELS_MAKE) level-figures LEVELS_WORK=$(LEVELS_BAD)/figures LEVELS_RESV_ODB=$(LEVELS_BAD)/figures/wgs_resv.odb \
		> $(LEVELS_BAD)/figures/level-figures-hold.log 2>&1; then \
		echo "the level figures passed 3,000 more hold cells inside wgs_resv"; exit 1; fi
	grep "hold cells inside the level" $(LEVELS_BAD)/figures/level-figures-hold.log
