# SIGN-OFF
# Every level of both revisions from the committed files to GDS, then the sign-off command on
# each level, the partitions first, our own checks and the hand-off packages. B0 is made by its
# ECOs on A0's handed-off wgs_resv, and the top at B0 is A0's routed top with B0's wgs_resv
# (make top-b0). Each step records
# its verdict and the next goes on, so that one run gives every level's figures; the target
# fails at the end if any step failed.
SIGNOFF_LOG := $(WORK)/signoff-verdicts.txt

.PHONY: signoff signoff-start signoff-wgs_bank signoff-wgs_resv signoff-wgs_top signoff-wgs_resv_b0 \
	signoff-wgs_top_b0 signoff-own signoff-own-b0 signoff-handoff

signoff: signoff-wgs_top signoff-wgs_top_b0 signoff-own signoff-own-b0 signoff-handoff
	cat $(SIGNOFF_LOG)
	! grep -q -v ': passed$$' $(SIGNOFF_LOG)

signoff_step = if $(2); then echo "$(1): passed" >> $(SIGNOFF_LOG); \
	else echo "$(1): failed" >> $(SIGNOFF_LOG); fi

signoff-start:
	mkdir -p $(WORK)
	rm -f $(SIGNOFF_LOG)

signoff-wgs_bank: signoff-start bank-handoff
	$(call signoff_step,signoff wgs_bank,signoff run signoff/wgs_bank.toml)

signoff-wgs_resv: signoff-start resv-handoff
	$(call signoff_step,signoff wgs_resv,signoff run signoff/wgs_resv.toml)

signoff-wgs_top: signoff-wgs_bank signoff-wgs_resv
	$(MAKE) --no-print-directory top-handoff
	$(call signoff_step,signoff wgs_top,signoff run signoff/wgs_top.toml)

# resv-b0-eco ends with B0's hand-off, its equivalence check and its cell count.
# The B0 copy is made again first, since its testbench and model follow tb/ and model/ while
# the ECO's own inputs are only the patches.
signoff-wgs_resv_b0: signoff-wgs_resv
	$(MAKE) --no-print-directory b0-rtl
	$(MAKE) --no-print-directory resv-b0-eco
	$(call signoff_step,signoff wgs_resv_b0,signoff run signoff/wgs_resv_b0.toml)

signoff-wgs_top_b0: signoff-wgs_top signoff-wgs_resv_b0
	$(MAKE) --no-print-directory top-b0
	$(call signoff_step,signoff wgs_top_b0,signoff run signoff/wgs_top_b0.toml)

signoff-own: signoff-wgs_top
	for level in wgs_bank wgs_resv wgs_top; do \
	  $(call signoff_step,scan-shift $$level,$(MAKE) --no-print-directory scan-shift LEVEL=$$level); \
	  $(call signoff_step,reset-sim $$level,$(MAKE) --no-print-directory reset-sim LEVEL=$$level); \
	done
	$(call signoff_step,flat-timing,$(MAKE) --no-print-directory flat-timing)
	$(call signoff_step,level-figures,$(MAKE) --no-print-directory level-figures)
	$(call signoff_step,resv-loop,$(MAKE) --no-print-directory resv-loop)

# B0'S OWN CHECKS
# Equivalence runs with scan off, so B0's chains are proved by the shift alone. The checks run on
# B0's final netlists and SPEF in work areas of their own, with the banks' A0 results.
B0_TOP_FINAL := $(WGS_TOP_WORK_B0)/results/asap7/wgs_top/$(WGS_TOP_HANDOFF)
B0_CHECKS    := CHECKS_WORK=$(B0_WORK)/checks RESV_NETLIST=$(B0_RESULTS)/6_final.v
B0_LEVELS    := LEVELS_WORK=$(B0_WORK)/levels LEVELS_TOP_V=$(B0_TOP_FINAL)/6_final.v \
	LEVELS_TOP_SPEF=$(B0_TOP_FINAL)/6_final.spef LEVELS_RESV_V=$(B0_RESULTS)/6_final.v \
	LEVELS_RESV_SPEF=$(B0_RESULTS)/6_final.spef

signoff-own-b0: signoff-wgs_top_b0
	$(call signoff_step,scan-shift wgs_resv B0,$(MAKE) --no-print-directory scan-shift LEVEL=wgs_resv \
	  NETLIST=$(B0_RESULTS)/6_final.v $(B0_CHECKS))
	$(call signoff_step,reset-sim wgs_resv B0,$(MAKE) --no-print-directory reset-sim LEVEL=wgs_resv \
	  NETLIST=$(B0_RESULTS)/6_final.v $(B0_CHECKS))
	$(call signoff_step,scan-shift wgs_top B0,$(MAKE) --no-print-directory scan-shift LEVEL=wgs_top \
	  NETLIST=$(B0_TOP_FINAL)/6_final.v $(B0_CHECKS))
	$(call signoff_step,reset-sim wgs_top B0,$(MAKE) --no-print-directory reset-sim LEVEL=wgs_top \
	  NETLIST=$(B0_TOP_FINAL)/6_final.v $(B0_CHECKS))
	$(call signoff_step,flat-timing B0,$(MAKE) --no-print-directory flat-timing $(B0_LEVELS))
	$(call signoff_step,resv-loop B0,$(MAKE) --no-print-directory resv-loop LOOP_VARIANT=b0)

# HAND-OFF PACKAGES
signoff-handoff: signoff-own signoff-own-b0
	$(call signoff_step,handoff A0,$(MAKE) --no-print-directory handoff REVISION=A0)
	$(call signoff_step,handoff B0,$(MAKE) --no-print-directory handoff REVISION=B0)

# WORST-PATH EXCERPTS
# The worst setup path at SS and hold path at FF of each mode, from a sign-off run's timing
# reports, for the run record: make path-excerpt LEVEL=wgs_bank RUN=signoff-19.
.PHONY: path-excerpt
path-excerpt:
	test -n "$(LEVEL)" && test -n "$(RUN)"
	python3 scripts/path_excerpt.py $(WORK)/signoff/$(LEVEL) $(RUN) runs/excerpts/$(RUN)_$(LEVEL).txt
