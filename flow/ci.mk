# CONTINUOUS INTEGRATION
# Five lines of work run side by side: the sign-off command's function checks on A0 and on B0,
# the bank through global placement, synthesis of the other two levels for their early checks,
# and B0's synthesis for its own. CI_LINES picks some of them while working.
CI_SIGNOFF := signoff run signoff/wgs_top.toml
CI_SYNTH := $(WORK)/ci-synth
CI_LINES ?= function early-bank early-resv-top function-b0 early-b0

.PHONY: ci ci-function ci-early ci-early-bank ci-early-resv ci-early-top ci-synth-resv \
	ci-function-b0 ci-early-b0 ci-synth-b0

# Each line is its own make, since the ORFS makefile must not run its steps in parallel.
ci:
	mkdir -p $(WORK)
	test -n "$(strip $(CI_LINES))"
	lines=""; \
	for line in $(CI_LINES); do \
	  $(MAKE) --no-print-directory ci-$$line > $(WORK)/ci-$$line.log 2>&1 & lines="$$lines $$line:$$!"; \
	done; \
	passed=0; failed=0; \
	for job in $$lines; do \
	  if wait $${job#*:}; then passed=$$((passed + 1)); echo "ci-$${job%%:*}: passed"; \
	  else failed=$$((failed + 1)); echo "ci-$${job%%:*}: FAILED"; fi; \
	done; \
	for line in $(CI_LINES); do echo "==== ci-$$line"; grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF|note:|        fail|        error)|Error|FAIL|does not apply exactly to the frozen sources$$' $(WORK)/ci-$$line.log | head -60; done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	$(CI_SIGNOFF) --only lock,design,bench,mutants,coverage

# The bank is judged on the database that its flow placed.
ci-early-bank: ci-bank
	signoff run signoff/wgs_bank.toml --early $(CI_WORK)/wgs_bank/results/asap7/wgs_bank/base/3_3_place_gp.odb

.PHONY: ci-early-resv-top
ci-early-resv-top:
	$(MAKE) --no-print-directory ci-synth-resv
	signoff run signoff/wgs_resv.toml --early $(CI_SYNTH)/wgs_resv/results/asap7/wgs_resv/base/1_2_yosys.v
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/wgs_top.toml --early build/wgs_top/synth.v
	$(MAKE) --no-print-directory top-check
	$(MAKE) --no-print-directory top-check-bad

ci-synth-resv:
	rm -rf $(CI_SYNTH)/wgs_resv
	$(MAKE) --no-print-directory WORK=$(CI_SYNTH) CORES_wgs_resv=2 resv-synth

# B0
# The B0 copy of the sources under build/b0/ (make b0-rtl), which the B0 design files name. B0
# changes wgs_resv alone, so wgs_resv_b0's configuration carries the bench, mutants and
# coverage, and the top's B0 configuration is read for its lock and design file.
ci-function-b0:
	$(MAKE) --no-print-directory b0-rtl
	signoff run signoff/wgs_resv_b0.toml --only lock,design,bench,mutants,coverage
	signoff run signoff/wgs_top_b0.toml --only lock,design

# B0's synthesis applies the patches to a copy of its own, since the function line rewrites
# build/b0/ beside it.
ci-early-b0:
	$(MAKE) --no-print-directory ci-synth-b0
	signoff run signoff/wgs_resv_b0.toml --early $(CI_SYNTH)/b0/flow/wgs_resv/results/asap7/wgs_resv/base/1_2_yosys.v

ci-synth-b0:
	rm -rf $(CI_SYNTH)/b0
	test -n "$(B0_PATCHES)"
	$(call b0_apply,$(CI_SYNTH)/b0,$(B0_PATCHES))
	$(MAKE) --no-print-directory WORK=$(CI_SYNTH)/b0/flow RTL_STANDIN=$(CI_SYNTH)/b0/rtl CORES_wgs_resv=2 \
	  resv-synth
