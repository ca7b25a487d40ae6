# HAND-OFF PACKAGE
# make handoff-wgs_resv gathers a handed-off level under build/handoff/A0/wgs_resv/: GDS,
# abstract LEF, Liberty at SS, TT and FF, the final netlist and its SPEF, and an SDC for each
# mode written from the final database. It copies what the level's hand-off built (make
# resv-handoff, bank-handoff) and fails on anything missing. REVISION=B0 takes wgs_resv's B0
# build (make resv-b0-eco) instead.
REVISION ?= A0
B0_LEVEL_DIR ?= $(B0_HANDOFF)
HANDOFF_OUT := $(WORK)/handoff

level_dir = $(if $(filter B0,$(REVISION)),$(B0_LEVEL_DIR),$(WORK)/$(1))
level_results = $(if $(filter B0,$(REVISION)),$(B0_RESULTS),$(call handoff_dir,$(1)))
level_short = $(patsubst wgs_%,%,$(1))

.PHONY: handoff handoff-wgs_bank handoff-wgs_resv
handoff: handoff-wgs_bank handoff-wgs_resv

handoff-wgs_bank handoff-wgs_resv: handoff-%:
	rm -rf $(HANDOFF_OUT)/$(REVISION)/$*
	mkdir -p $(HANDOFF_OUT)/$(REVISION)/$*
	cp $(call level_dir,$*)/final.gds $(HANDOFF_OUT)/$(REVISION)/$*/$*.gds
	cp $(call level_dir,$*)/views/$*.lef $(call level_dir,$*)/views/$*_ss.lib \
	  $(call level_dir,$*)/views/$*_tt.lib $(call level_dir,$*)/views/$*_ff.lib \
	  $(HANDOFF_OUT)/$(REVISION)/$*/
	cp $(call level_results,$*)/6_final.v $(HANDOFF_OUT)/$(REVISION)/$*/$*.v
	cp $(call level_results,$*)/6_final.spef $(HANDOFF_OUT)/$(REVISION)/$*/$*.spef
	for mode in func shift; do \
	  $(call orfs,$*,$(if $(filter B0,$(REVISION)),FLOW_VARIANT=b0,FLOW_VARIANT=$(HANDOFF_VARIANT)) run \
	    RUN_SCRIPT=$(CURDIR)/scripts/handoff/write_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
	    HANDOFF_ODB=$(call level_dir,$*)/final.odb \
	    HANDOFF_SPEF=$(call level_results,$*)/6_final.spef \
	    HANDOFF_SDC_IN=$(CURDIR)/flow/sdc/$*_$$mode.sdc \
	    HANDOFF_SDC_OUT=$(HANDOFF_OUT)/$(REVISION)/$*/$*_$$mode.sdc) || exit 1; \
	done
	cd $(HANDOFF_OUT)/$(REVISION)/$* && sha256sum * > SHA256SUMS
	ls -l $(HANDOFF_OUT)/$(REVISION)/$*
