# The start of release 1.2's functional ECO: release 1.1 (commit 0848625) rebuilt from this
# repository's history under $(BUILD)/start, bank and routed top after its ECO stage, with the
# 10 threads of release 1.1's recorded run; start.sha256 holds that run's checksums of both
# netlists, both databases and the bank's LEF and Liberty views (the SPEF and the GDS carry their
# write dates and are left out).
START_COMMIT := 0848625b4985d89868b7f06625b4fe314e0f528f
START_THREADS := 10
START_DIR := $(BUILD)/start
START_TOP := $(START_DIR)/build/porlock_ha/results/asap7/porlock_ha/eco/6_final
START_BANK := $(START_DIR)/build/ha_bank

.PHONY: start
start:
	START_DIR=$(START_DIR) START_COMMIT=$(START_COMMIT) START_THREADS=$(START_THREADS) \
	    $(ROOT)/flow/porlock_ha/start.sh
