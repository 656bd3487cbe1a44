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
-include scripts/ordering.mk
-include scripts/counts.mk
-include scripts/handoff.mk
-include scripts/views_check.mk
-include scripts/joint.mk
-include scripts/ir_spread.mk

clean:
	rm -rf $(BUILD)/*

# every level from committed files to GDS, its whole sign-off run, and the project's own checks.
# The bank's sign-off runs beside the top's build, and the simulations and own checks beside the
# top's sign-off; each writes its own log under $(BUILD)/logs. The IR split and the top's drop with
# the banks' current spread over their pins read both sign-off runs, so they run last, and the
# top's sign-off waits for the bank's, whose report its levels check reads. The bank arrivals, the
# slice's views and the ring joint run with the own checks. A failed step does not stop the later
# ones, and the target fails if any step did.
# SIGNOFF_RECORD=--record writes both runs' figures to runs/signoff.csv.
SIGNOFF_RECORD ?=
SIGNOFF_BANK_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 6
SIGNOFF_HANDOFF_CHECKS = bank-arrivals check-views ring-joint
signoff:
	mkdir -p $(BUILD)/logs
	status=0; \
	$(MAKE) --no-print-directory bank-final bank-views BANK_CORES=$(THREADS) || status=1; \
	{ signoff run signoff/ha_bank.toml -j $(SIGNOFF_BANK_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/ha_bank \
	    > $(BUILD)/logs/signoff_ha_bank.log 2>&1; } & bank=$$!; \
	$(MAKE) --no-print-directory top-eco NUM_CORES=$(THREADS) || status=1; \
	wait $$bank || status=1; \
	{ $(MAKE) --no-print-directory top-views NUM_CORES=$(THREADS) && \
	  $(MAKE) --no-print-directory -k sim-checks ordering-arrival ordering-planned $(filter-out check-ir-split,$(OWN_CHECKS)) $(SIGNOFF_HANDOFF_CHECKS); } \
	    > $(BUILD)/logs/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/porlock_ha.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/porlock_ha \
	    > $(BUILD)/logs/signoff_porlock_ha.log 2>&1 || status=1; \
	wait $$own || status=1; \
	$(MAKE) --no-print-directory check-ir-split >> $(BUILD)/logs/own_checks.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory ir-spread >> $(BUILD)/logs/own_checks.log 2>&1 || status=1; \
	for log in signoff_ha_bank signoff_porlock_ha own_checks; do \
	    echo "== $$log"; tail -40 $(BUILD)/logs/$$log.log; done; \
	exit $$status
