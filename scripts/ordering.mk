# Ordering rate of the bench's own runs against the specification's 990 per 1,000 cycles:
# ordering-arrival under random arrival (+test=arrival), ordering-planned on the planned traffic
# (+test=workload) with a longer warm-up and window than the sign-off bench run.
ARRIVAL_WORK ?= $(BUILD)/arrival
ARRIVAL_THREADS ?= 4
ARRIVAL_TIMEOUT ?= 300
ARRIVAL_SEEDS ?= 1 2 3 4
ARRIVAL_LATENCIES ?= 54 128
PLANNED_SEEDS ?= 1 2 3 4 5 6 7 8
PLANNED_LATENCIES ?= 54 128
PLANNED_WARMUP ?= 1000
PLANNED_WINDOW ?= 3000
ARRIVAL_RTL := $(addprefix $(ROOT)/,$(shell sed -n 's/^ *"\(rtl\/[^"]*\.sv\)",\{0,1\}$$/\1/p' $(ROOT)/designs/porlock_ha.json))
ARRIVAL_BENCH := $(addprefix $(ROOT)/,$(shell sed -n 's/^ *"\(tb\/[^"]*\.sv\)",\{0,1\}$$/\1/p' $(ROOT)/designs/porlock_ha.json))
ARRIVAL_PERIOD_NS := $(shell sed -n 's/^ *"period_ns": *\([0-9.]*\),\{0,1\}$$/\1/p' $(ROOT)/designs/porlock_ha.json)
ARRIVAL_TABLE = python3 $(ROOT)/scripts/ordering_table.py --test arrival --seeds "$(ARRIVAL_SEEDS)" --latencies "$(ARRIVAL_LATENCIES)"
PLANNED_TABLE = python3 $(ROOT)/scripts/ordering_table.py --test workload --seeds "$(PLANNED_SEEDS)" --latencies "$(PLANNED_LATENCIES)"

.PHONY: ordering-arrival ordering-arrival-runs ordering-arrival-bad ordering-planned ordering-planned-runs ordering-planned-bad

$(ARRIVAL_WORK)/bench.obj/bench: $(SIM_LIBERTY_CELLS) $(ARRIVAL_RTL) $(ARRIVAL_BENCH)
	mkdir -p $(ARRIVAL_WORK)
	test -n "$(ARRIVAL_RTL)" && test -n "$(ARRIVAL_BENCH)" || { echo "no sources in designs/porlock_ha.json"; exit 1; }
	verilator --binary --timing -j $(ARRIVAL_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module porlock_ha_tb --Mdir $(ARRIVAL_WORK)/bench.obj -o bench \
	    $(SIM_LIBERTY_CELLS) $(wildcard $(ROOT)/rtl/models/*.sv) $(ARRIVAL_RTL) $(ARRIVAL_BENCH) \
	    > $(ARRIVAL_WORK)/compile.log 2>&1 || { grep -E '^%Error' $(ARRIVAL_WORK)/compile.log | head -20; exit 1; }

# $(call ordering_runs,folder,test,seeds,latencies,further plusargs): the bench run for every seed at
# each memory latency, one log, exit status and run time in ms each
define ordering_runs
	rm -rf $(1)
	mkdir -p $(1)
	cd $(ROOT) && for seed in $(3); do for latency in $(4); do \
	    echo $$seed $$latency; done; done | \
	xargs -P $(ARRIVAL_THREADS) -n 2 sh -c 'run=$(1)/seed$$0_mem$$1; start=$$(date +%s%N); \
	    timeout $(ARRIVAL_TIMEOUT) $(ARRIVAL_WORK)/bench.obj/bench +test=$(2) +seed=$$0 +mem_latency=$$1 \
	        +period_ns=$(ARRIVAL_PERIOD_NS) $(5) > $$run.log 2>&1; \
	    echo $$? > $$run.status; echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $$run.ms'
endef

# $(call ordering_bad,runs folder,tests folder,table command,check name,seed,latency,further cases):
# the runs' logs, edited. Every figure at the limit must pass, and with one figure below it, or its
# line deleted or garbled, or a further case's edit (tests/cases/ordering_CASE.sed), the table must
# fail on that run alone. The window must be 3,000 cycles, on which the edits' figures rest.
define ordering_bad
	rm -rf $(2)
	status=0; \
	for case in at_limit below_limit line_missing line_garbled $(7); do \
	    mkdir -p $(2)/$$case; \
	    for log in $(1)/*.log; do \
	        run=$$(basename $$log .log); \
	        sed -f $(ROOT)/tests/cases/ordering_at_limit.sed $$log > $(2)/$$case/$$run.log; \
	        cp $(1)/$$run.status $(1)/$$run.ms $(2)/$$case/; \
	    done; \
	    if [ $$case != at_limit ]; then \
	        sed -i -f $(ROOT)/tests/cases/ordering_$$case.sed $(2)/$$case/seed$(5)_mem$(6).log; \
	        cmp -s $(1)/seed$(5)_mem$(6).log $(2)/$$case/seed$(5)_mem$(6).log && status=1; \
	    fi; \
	    $(3) --dir $(2)/$$case --name $$case > $(2)/$$case.table; \
	    result=$$?; \
	    grep -E '^(MISS|$(4))' $(2)/$$case.table; \
	    if [ $$case = at_limit ]; then [ $$result -eq 0 ] || status=1; else \
	        [ $$result -ne 0 ] || status=1; \
	        [ $$(grep -c '^MISS' $(2)/$$case.table) -eq 1 ] || status=1; \
	        grep -q '^MISS seed $(5) memory $(6): ' $(2)/$$case.table || status=1; \
	    fi; \
	done; \
	grep -q '^MISS seed $(5) memory $(6): 989 ordered per 1,000 cycles' $(2)/below_limit.table || status=1; \
	grep -q '^MISS seed $(5) memory $(6): no [a-z]* line' $(2)/line_missing.table || status=1; \
	grep -q '^MISS seed $(5) memory $(6): no [a-z]* line' $(2)/line_garbled.table || status=1; \
	for extra in $(7); do \
	    case $$extra in \
	        no_line) expect='the bench found no line';; \
	        random_banks) expect='the log is of random_banks 1';; \
	        *) expect="no expected message for $$extra";; \
	    esac; \
	    grep -q "^MISS seed $(5) memory $(6): $$expect" $(2)/$$extra.table || status=1; \
	done; \
	exit $$status
endef

ordering-arrival-runs: $(ARRIVAL_WORK)/bench.obj/bench
	$(call ordering_runs,$(ARRIVAL_WORK)/runs,arrival,$(ARRIVAL_SEEDS),$(ARRIVAL_LATENCIES),)

ordering-arrival: ordering-arrival-runs
	$(ARRIVAL_TABLE) --dir $(ARRIVAL_WORK)/runs --name rtl

ordering-arrival-bad: ordering-arrival-runs
	$(call ordering_bad,$(ARRIVAL_WORK)/runs,$(ARRIVAL_WORK)/tests,$(ARRIVAL_TABLE),ordering-arrival,2,128)

# the planned traffic with the banks in turn, as the sign-off bench run sends it, and with each
# request to a bank at random, as an address stream reaches them
PLANNED_PLUSARGS = +warmup=$(PLANNED_WARMUP) +window=$(PLANNED_WINDOW)
ordering-planned-runs: $(ARRIVAL_WORK)/bench.obj/bench
	$(call ordering_runs,$(ARRIVAL_WORK)/planned,workload,$(PLANNED_SEEDS),$(PLANNED_LATENCIES),$(PLANNED_PLUSARGS))
	$(call ordering_runs,$(ARRIVAL_WORK)/planned_random,workload,$(PLANNED_SEEDS),$(PLANNED_LATENCIES),$(PLANNED_PLUSARGS) +random_banks)

ordering-planned: ordering-planned-runs
	status=0; \
	$(PLANNED_TABLE) --random-banks 0 --dir $(ARRIVAL_WORK)/planned --name rtl || status=1; \
	$(PLANNED_TABLE) --random-banks 1 --dir $(ARRIVAL_WORK)/planned_random --name rtl || status=1; \
	exit $$status

ordering-planned-bad: ordering-planned-runs
	$(call ordering_bad,$(ARRIVAL_WORK)/planned,$(ARRIVAL_WORK)/planned_tests,$(PLANNED_TABLE) --random-banks 0,ordering-planned,5,128,no_line random_banks)
