# HAND-OFF PACKAGE
# make handoff gathers every level of a revision under build/handoff/A0/ (REVISION=B0,
# build/handoff/B0/): GDS, abstract LEF, Liberty at SS, TT and FF, the final netlist and its
# SPEF, and an SDC for each mode written from the final database. It copies what each level's
# hand-off built (make bank-handoff, resv-handoff and top-handoff, and for B0 resv-b0-eco and
# top-b0) and fails on anything missing. B0 changes wgs_resv alone, so its
# banks are A0's.
REVISION ?= A0
HANDOFF_OUT    := $(WORK)/handoff
HANDOFF_LEVELS := wgs_bank wgs_resv wgs_top

# Each level's hand-off folder, which holds its GDS, database and views, by revision
handoff_home_A0_wgs_bank := $(WORK)/wgs_bank
handoff_home_A0_wgs_resv := $(WORK)/wgs_resv
handoff_home_A0_wgs_top  := $(WGS_TOP_WORK_A0)
handoff_home_B0_wgs_bank := $(WORK)/wgs_bank
handoff_home_B0_wgs_resv := $(B0_HANDOFF)
handoff_home_B0_wgs_top  := $(WGS_TOP_WORK_B0)

# Final results, with the netlist and SPEF
handoff_final_A0_wgs_bank := $(call handoff_dir,wgs_bank)
handoff_final_A0_wgs_resv := $(call handoff_dir,wgs_resv)
handoff_final_A0_wgs_top  := $(WGS_TOP_WORK_A0)/results/asap7/wgs_top/$(WGS_TOP_HANDOFF)
handoff_final_B0_wgs_bank := $(call handoff_dir,wgs_bank)
handoff_final_B0_wgs_resv := $(B0_RESULTS)
handoff_final_B0_wgs_top  := $(WGS_TOP_WORK_B0)/results/asap7/wgs_top/$(WGS_TOP_HANDOFF)

handoff_home    = $(handoff_home_$(REVISION)_$(1))
handoff_final   = $(handoff_final_$(REVISION)_$(1))
handoff_package = $(HANDOFF_OUT)/$(REVISION)/$(1)

# A flow session with the level's own settings, for the SDC writer. WGS_TOP_ORFS follows
# REVISION (top.mk).
handoff_session_wgs_bank = $(call orfs,wgs_bank,FLOW_VARIANT=$(HANDOFF_VARIANT) run $(1))
handoff_session_wgs_resv = $(call orfs,wgs_resv,FLOW_VARIANT=$(if $(filter B0,$(REVISION)),b0,$(HANDOFF_VARIANT)) run $(1))
handoff_session_wgs_top  = $(WGS_TOP_ORFS) FLOW_VARIANT=$(WGS_TOP_HANDOFF) run $(1)

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS))
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%:
	test -n "$(call handoff_home,$*)" || { echo "no revision $(REVISION)"; exit 1; }
	rm -rf $(call handoff_package,$*)
	mkdir -p $(call handoff_package,$*)
	cp $(call handoff_home,$*)/final.gds $(call handoff_package,$*)/$*.gds
	cp $(addprefix $(call handoff_home,$*)/views/$*,.lef _ss.lib _tt.lib _ff.lib) $(call handoff_package,$*)/
	cp $(call handoff_final,$*)/6_final.v $(call handoff_package,$*)/$*.v
	cp $(call handoff_final,$*)/6_final.spef $(call handoff_package,$*)/$*.spef
	for mode in func shift; do \
	  $(call handoff_session_$*,RUN_SCRIPT=$(CURDIR)/scripts/handoff/write_sdc.tcl \
	    RUN_LOG_NAME_STEM=handoff_sdc_$(REVISION)_$$mode \
	    HANDOFF_ODB=$(call handoff_home,$*)/final.odb HANDOFF_SPEF=$(call handoff_final,$*)/6_final.spef \
	    HANDOFF_SDC_IN=$(CURDIR)/flow/sdc/$*_$$mode.sdc \
	    HANDOFF_SDC_OUT=$(call handoff_package,$*)/$*_$$mode.sdc) || exit 1; \
	done
	cd $(call handoff_package,$*) && sha256sum * > SHA256SUMS
	ls -l $(call handoff_package,$*)
