# CONTINUOUS INTEGRATION
# Three lines of work run side by side: the sign-off command's function checks, the bank
# through global placement, and synthesis of the other two levels for their early checks.
CI_SIGNOFF := signoff run signoff/wgs_top.toml
CI_SYNTH := $(WORK)/ci-synth

.PHONY: ci ci-function ci-early ci-early-bank ci-early-resv ci-early-top ci-synth-resv

ci:
	$(MAKE) --no-print-directory -j3 ci-function ci-early-bank ci-early-resv-top

ci-function:
	$(CI_SIGNOFF) --only lock,design,bench,mutants

# The bank is judged on the database that its flow placed.
ci-early-bank: ci-bank
	signoff run signoff/wgs_bank.toml --early $(CI_WORK)/wgs_bank/results/asap7/wgs_bank/base/3_3_place_gp.odb

.PHONY: ci-early-resv-top
ci-early-resv-top:
	$(MAKE) --no-print-directory ci-synth-resv
	signoff run signoff/wgs_resv.toml --early $(CI_SYNTH)/wgs_resv/results/asap7/wgs_resv/base/1_2_yosys.v
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/wgs_top.toml --early build/wgs_top/synth.v

ci-synth-resv:
	rm -rf $(CI_SYNTH)/wgs_resv
	$(MAKE) --no-print-directory WORK=$(CI_SYNTH) NUM_CORES=2 resv-synth
