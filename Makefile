# Porlock-HA build
# results go under build/, which may be a link to a cache folder

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD ?= $(ROOT)/build
THREADS ?= 8
export ROOT BUILD THREADS

.PHONY: all check model signoff clean

all: check

-include flow/ha_bank/bank.mk
-include flow/porlock_ha/top.mk
-include model/model.mk
-include scripts/checks.mk
-include scripts/sim_checks.mk
-include scripts/own_checks.mk

clean:
	rm -rf $(BUILD)/*
