LATENCY_WORK ?= $(BUILD)/latency
LATENCY_THREADS ?= 3
LATENCY_TIMEOUT ?= 3600
LATENCY_RTL ?= $(ROOT)/rtl
LATENCY_TOP_NETLIST ?= $(TOP_FINAL_V)
LATENCY_BANK_NETLIST ?= $(BANK_FINAL_V)
LATENCY_BENCH := $(addprefix $(ROOT)/,$(shell sed -n 's/^ *"\(tb\/[^"]*\.sv\)",\{0,1\}$$/\1/p' $(ROOT)/designs/porlock_ha.json))
LATENCY_PERIOD_NS := $(shell sed -n 's/^ *"period_ns": *\([0-9.]*\),\{0,1\}$$/\1/p' $(ROOT)/designs/porlock_ha.json)

.PHONY: latency latency-netlist latency-bad latency-netlist-bad

# bench build and +test=latency: $(1) run name, $(2) design sources.
# The netlist run takes the kit's cells from Liberty without delays (zero-delay), as the scan flush does.
define latency_build
	mkdir -p $(LATENCY_WORK)
	test -n "$(LATENCY_BENCH)" && test -n "$(LATENCY_PERIOD_NS)" || { echo "no bench or clock in designs/porlock_ha.json"; exit 1; }
	start=$$(date +%s); \
	verilator --binary --timing -j $(LATENCY_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module porlock_ha_tb --Mdir $(LATENCY_WORK)/$(1).obj -o bench \
	    $(SIM_LIBERTY_CELLS) $(wildcard $(ROOT)/rtl/models/*.sv) $(2) $(LATENCY_BENCH) \
	    > $(LATENCY_WORK)/$(1).compile.log 2>&1 || { grep -E '^%Error' $(LATENCY_WORK)/$(1).compile.log | head -20; exit 1; }; \
	echo "build time $$(( $$(date +%s) - start )) s" > $(LATENCY_WORK)/$(1).times
endef

define latency_run
	start=$$(date +%s); \
	cd $(ROOT) && timeout $(LATENCY_TIMEOUT) $(LATENCY_WORK)/$(1).obj/bench +test=latency +period_ns=$(LATENCY_PERIOD_NS) \
	    > $(LATENCY_WORK)/$(1).log 2>&1; \
	status=$$?; \
	echo "run time $$(( $$(date +%s) - start )) s, exit $$status" >> $(LATENCY_WORK)/$(1).times; \
	python3 $(ROOT)/scripts/latency_table.py $(LATENCY_WORK)/$(1).log --name $(1) --status $$status \
	    $(foreach file,$(2),--design $(file)) > $(LATENCY_WORK)/$(1).table; \
	status=$$?; \
	cat $(LATENCY_WORK)/$(1).table $(LATENCY_WORK)/$(1).times; \
	exit $$status
endef

latency: $(SIM_LIBERTY_CELLS)
	$(call latency_build,rtl,$(addprefix $(LATENCY_RTL)/,$(SIM_RTL_NAMES)))
	$(call latency_run,rtl,$(LATENCY_RTL))

# the spine's netlist with the bank's, the standard cells and the SRAM models
latency-netlist: $(SIM_LIBERTY_CELLS) $(LATENCY_TOP_NETLIST) $(LATENCY_BANK_NETLIST)
	banks=$$(grep -cE '^ *ha_bank ' $(LATENCY_TOP_NETLIST) || true); test "$$banks" -eq 4
	$(call latency_build,netlist,$(LATENCY_TOP_NETLIST) $(LATENCY_BANK_NETLIST))
	$(call latency_run,netlist,$(LATENCY_TOP_NETLIST) $(LATENCY_BANK_NETLIST))

# Each of these must be refused: the RTL run's output with bank 3's read over its bound and with
# bank 1 left out, the RTL run cut off by its time limit, and a copy of the RTL whose credits are late.
latency-bad: latency
	mkdir -p $(LATENCY_WORK)/tests
	status=0; \
	for case in read_over bank_missing; do \
	    sed -f $(ROOT)/tests/cases/latency_$$case.sed $(LATENCY_WORK)/rtl.log > $(LATENCY_WORK)/tests/$$case.log; \
	    ! cmp -s $(LATENCY_WORK)/rtl.log $(LATENCY_WORK)/tests/$$case.log || status=1; \
	    python3 $(ROOT)/scripts/latency_table.py $(LATENCY_WORK)/tests/$$case.log --name $$case --status 0 \
	        > $(LATENCY_WORK)/tests/$$case.table && status=1; \
	    grep -E '^(MISS|latency)' $(LATENCY_WORK)/tests/$$case.table; \
	    grep -q "^latency $$case: FAIL" $(LATENCY_WORK)/tests/$$case.table || status=1; \
	done; \
	grep -q '^MISS bank 3 buffered read takes 10 cycles' $(LATENCY_WORK)/tests/read_over.table || status=1; \
	grep -q '^MISS bank 1 has no buffered read figure' $(LATENCY_WORK)/tests/bank_missing.table || status=1; \
	exit $$status
	cd $(ROOT) && timeout 0.2 $(LATENCY_WORK)/rtl.obj/bench +test=latency +period_ns=$(LATENCY_PERIOD_NS) \
	    > $(LATENCY_WORK)/tests/cut_off.log 2>&1; \
	! python3 $(ROOT)/scripts/latency_table.py $(LATENCY_WORK)/tests/cut_off.log --name cut_off --status $$? \
	    > $(LATENCY_WORK)/tests/cut_off.table
	grep -E '^(MISS|latency)' $(LATENCY_WORK)/tests/cut_off.table
	grep -q '^MISS the simulation ended with exit status 124' $(LATENCY_WORK)/tests/cut_off.table
	rm -rf $(LATENCY_WORK)/tests/credit_late
	mkdir -p $(LATENCY_WORK)/tests/credit_late
	cp -r $(ROOT)/rtl $(LATENCY_WORK)/tests/credit_late/
	patch -s -p1 -d $(LATENCY_WORK)/tests/credit_late < $(ROOT)/tests/cases/credit_late.patch
	! $(MAKE) --no-print-directory latency LATENCY_RTL=$(LATENCY_WORK)/tests/credit_late/rtl \
	    LATENCY_WORK=$(LATENCY_WORK)/tests/credit_late > $(LATENCY_WORK)/tests/credit_late.log 2>&1
	grep -E '^(MISS|latency)' $(LATENCY_WORK)/tests/credit_late.log
	grep -q '^MISS bank [0-3] credit return takes' $(LATENCY_WORK)/tests/credit_late.log

# a copy of the top's netlist with bank 3's clock pin tied low, which must leave bank 3 out of the table
latency-netlist-bad: $(SIM_LIBERTY_CELLS) $(LATENCY_TOP_NETLIST) $(LATENCY_BANK_NETLIST)
	mkdir -p $(LATENCY_WORK)/tests
	sed -f $(ROOT)/tests/cases/latency_bank_unclocked.sed $(LATENCY_TOP_NETLIST) > $(LATENCY_WORK)/tests/porlock_ha_unclocked.v
	! cmp -s $(LATENCY_TOP_NETLIST) $(LATENCY_WORK)/tests/porlock_ha_unclocked.v
	! $(MAKE) --no-print-directory latency-netlist LATENCY_TOP_NETLIST=$(LATENCY_WORK)/tests/porlock_ha_unclocked.v \
	    LATENCY_WORK=$(LATENCY_WORK)/tests/unclocked > $(LATENCY_WORK)/tests/unclocked.log 2>&1
	grep -E '^(MISS|latency)' $(LATENCY_WORK)/tests/unclocked.log
	grep -q '^MISS bank 3 has no buffered read figure' $(LATENCY_WORK)/tests/unclocked.log
