MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_MODELS := $(MURPHI_DIR)/ledger_msgs.m $(MURPHI_DIR)/ledger_pipe.m

.PHONY: model
model:
	$(MURPHI_DIR)/check.sh $(MURPHI_MODELS)
