# SIGN-OFF
# Every level from the committed files to GDS, then the sign-off command on each level, the
# partitions first, and our own checks. Each step records its verdict and the next goes on, so
# that one run gives every level's figures; the target fails at the end if any step failed.
SIGNOFF_LOG := $(WORK)/signoff-verdicts.txt

.PHONY: signoff signoff-start signoff-wgs_bank signoff-wgs_resv signoff-wgs_top signoff-own

signoff: signoff-wgs_top signoff-own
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

signoff-own: signoff-wgs_top
	for level in wgs_bank wgs_resv wgs_top; do \
	  $(call signoff_step,scan-shift $$level,$(MAKE) --no-print-directory scan-shift LEVEL=$$level); \
	  $(call signoff_step,reset-sim $$level,$(MAKE) --no-print-directory reset-sim LEVEL=$$level); \
	done
	$(call signoff_step,flat-timing,$(MAKE) --no-print-directory flat-timing)
	$(call signoff_step,level-figures,$(MAKE) --no-print-directory level-figures)
	$(call signoff_step,resv-loop,$(MAKE) --no-print-directory resv-loop)

# WORST-PATH EXCERPTS
# The worst setup path at SS and hold path at FF of each mode, from a sign-off run's timing
# reports, for the run record: make path-excerpt LEVEL=wgs_bank RUN=signoff-19.
.PHONY: path-excerpt
path-excerpt:
	test -n "$(LEVEL)" && test -n "$(RUN)"
	python3 scripts/path_excerpt.py $(WORK)/signoff/$(LEVEL) $(RUN) runs/excerpts/$(RUN)_$(LEVEL).txt
