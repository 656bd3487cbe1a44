# Porlock-HA build
# results go under build/, which may be a link to a cache folder

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD ?= $(ROOT)/build
THREADS ?= 8
export ROOT BUILD THREADS

.PHONY: all model signoff clean

all: ci

-include flow/ha_bank/bank.mk
-include flow/porlock_ha/top.mk
-include model/model.mk
-include scripts/checks.mk
-include scripts/sim_checks.mk
-include scripts/own_checks.mk
-include scripts/figures.mk
-include scripts/counts.mk
-include scripts/handoff.mk

clean:
	rm -rf $(BUILD)/*

# every level from committed files to GDS, its whole sign-off run, and the project's own checks.
# A failed step does not stop the later ones, and the target fails if any step did.
signoff:
	status=0; \
	$(MAKE) --no-print-directory bank-final bank-views BANK_CORES=$(THREADS) || status=1; \
	signoff run signoff/ha_bank.toml -j 4 --out $(BUILD)/signoff/ha_bank || status=1; \
	$(MAKE) --no-print-directory top-final top-views NUM_CORES=$(THREADS) || status=1; \
	signoff run signoff/porlock_ha.toml -j 4 --out $(BUILD)/signoff/porlock_ha || status=1; \
	$(MAKE) --no-print-directory -k sim-checks own-checks || status=1; \
	exit $$status
