# SIGN-OFF
# Every level from the committed files to GDS, then the sign-off command on each level, the
# partitions first, and our own checks. A level's run ends its make with an error only when
# the command fails outright; SIGNOFF OPEN (all failures on the pending list) lets the next
# level go on.
SIGNOFF_LEVELS := wgs_bank wgs_resv wgs_top

.PHONY: signoff signoff-build signoff-wgs_bank signoff-wgs_resv signoff-wgs_top signoff-own

signoff: signoff-wgs_top signoff-own

signoff-build: bank-handoff resv-handoff
	$(MAKE) --no-print-directory top-handoff

signoff-wgs_bank: bank-handoff
	signoff run signoff/wgs_bank.toml

signoff-wgs_resv: resv-handoff
	signoff run signoff/wgs_resv.toml

signoff-wgs_top: signoff-wgs_bank signoff-wgs_resv
	$(MAKE) --no-print-directory top-handoff
	signoff run signoff/wgs_top.toml
