# CONTINUOUS INTEGRATION
# Three lines of work run side by side: the sign-off command's function checks, the bank
# through global placement, and synthesis of the other two levels for their early checks.
CI_SIGNOFF := signoff run signoff/wgs_top.toml
CI_SYNTH := $(WORK)/ci-synth

.PHONY: ci ci-function ci-early ci-early-bank ci-early-resv ci-early-top ci-synth-resv

# Each line is its own make, since the ORFS makefile must not run its steps in parallel.
ci:
	mkdir -p $(WORK)
	$(MAKE) --no-print-directory ci-function > $(WORK)/ci-function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-early-bank > $(WORK)/ci-early-bank.log 2>&1 & bank=$$!; \
	$(MAKE) --no-print-directory ci-early-resv-top > $(WORK)/ci-early-resv-top.log 2>&1 & others=$$!; \
	passed=0; failed=0; \
	for job in function:$$function early-bank:$$bank early-resv-top:$$others; do \
	  if wait $${job#*:}; then passed=$$((passed + 1)); echo "ci-$${job%%:*}: passed"; \
	  else failed=$$((failed + 1)); echo "ci-$${job%%:*}: FAILED"; fi; \
	done; \
	for log in function early-bank early-resv-top; do echo "==== ci-$$log"; grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF|note:|        fail|        error)|Error|FAIL' $(WORK)/ci-$$log.log | head -60; done; \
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
