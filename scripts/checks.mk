CHECKS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_SCRIPTS := $(CHECKS_ROOT)/scripts
CHECKS_WORK    ?= $(CHECKS_ROOT)/build/checks
CHECKS_MACROS  := $(wildcard $(CHECKS_ROOT)/macros/fakeram7_*.v)
CHECKS_PYTHON  := PYTHONDONTWRITEBYTECODE=1 python3

# NETLISTS
# LEVEL is wgs_bank, wgs_resv or wgs_top. The top's netlist instantiates the partitions, so their
# netlists are read with it. Final results come from the variant that each level hands off.
CHECKS_VARIANT ?= $(HANDOFF_VARIANT)
checks_variant = $(if $(filter wgs_top,$(1)),$(WGS_TOP_HANDOFF),$(CHECKS_VARIANT))
checks_final = $(CHECKS_ROOT)/build/$(1)/results/asap7/$(1)/$(call checks_variant,$(1))/6_final.v
LEVEL        ?= wgs_bank
NETLIST      ?= $(call checks_final,$(LEVEL))
BANK_NETLIST ?= $(call checks_final,wgs_bank)
RESV_NETLIST ?= $(call checks_final,wgs_resv)
checks_lower  = $(if $(filter wgs_top,$(LEVEL)),$(BANK_NETLIST) $(RESV_NETLIST))

checks_run = $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/$(1) --level $(2) --netlist $(3) \
	--include $(4) --macros $(CHECKS_MACROS) --work $(5)

.PHONY: scan-shift reset-sim scan-shift-bad reset-sim-bad

# SCAN SHIFT
# In the top each partition shifts as one register a chain, with the lengths traced from its
# netlist. SCAN_FLAT=1 simulates the partitions' netlists instead, which takes about five times
# as long.
SCAN_FLAT ?=
scan-shift:
	$(call checks_run,scan_shift/scan_shift.py,$(LEVEL),$(NETLIST),$(checks_lower),\
		$(CHECKS_WORK)/scan_shift/$(LEVEL)) $(if $(SCAN_FLAT),--flat)

# RESET
reset-sim:
	$(call checks_run,reset_sim/reset_sim.py,$(LEVEL),$(NETLIST),$(checks_lower),\
		$(CHECKS_WORK)/reset_sim/$(LEVEL))

# BAD INPUTS
# Copies of a bank netlist with the flop behind rd_valid broken. The shift must fail with X when
# the flop's SE is tied low, and with a broken chain when its SI is. The reset simulation must
# fail when the flop's D is its own QN, so that it never leaves X.
BAD_NETLIST ?= $(BANK_NETLIST)
CHECKS_BAD  := $(CHECKS_WORK)/bad
checks_break = $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/scan_shift/break_netlist.py --netlist $(BAD_NETLIST) \
	--top wgs_bank --flop-of rd_valid --pin $(1) --to $(2) --out $(CHECKS_BAD)/$(3).v

scan-shift-bad:
	mkdir -p $(CHECKS_BAD)
	$(call checks_break,SE,0,no_scan_enable)
	! $(call checks_run,scan_shift/scan_shift.py,wgs_bank,$(CHECKS_BAD)/no_scan_enable.v,,\
		$(CHECKS_BAD)/no_scan_enable) > $(CHECKS_BAD)/no_scan_enable.log
	grep -E '^scan_out\[[0-9]+\]: .* [1-9][0-9]* X of' $(CHECKS_BAD)/no_scan_enable.log
	$(call checks_break,SI,0,cut_chain)
	! $(call checks_run,scan_shift/scan_shift.py,wgs_bank,$(CHECKS_BAD)/cut_chain.v,,\
		$(CHECKS_BAD)/cut_chain) > $(CHECKS_BAD)/cut_chain.log
	grep -E '^chain [0-9]+: broken after' $(CHECKS_BAD)/cut_chain.log
	grep -E 'sequential cells on no chain$$' $(CHECKS_BAD)/cut_chain.log

reset-sim-bad:
	mkdir -p $(CHECKS_BAD)
	$(call checks_break,D,self,no_reset)
	! $(call checks_run,reset_sim/reset_sim.py,wgs_bank,$(CHECKS_BAD)/no_reset.v,,\
		$(CHECKS_BAD)/no_reset) > $(CHECKS_BAD)/no_reset.log
	grep -E '^  rd_valid is X' $(CHECKS_BAD)/no_reset.log
