ARRIVAL_WORK ?= $(BUILD)/arrival
ARRIVAL_THREADS ?= 4
ARRIVAL_TIMEOUT ?= 300
ARRIVAL_SEEDS ?= 1 2 3 4
ARRIVAL_LATENCIES ?= 54 128
ARRIVAL_RTL := $(addprefix $(ROOT)/,$(shell sed -n 's/^ *"\(rtl\/[^"]*\.sv\)",\{0,1\}$$/\1/p' $(ROOT)/designs/porlock_ha.json))
ARRIVAL_BENCH := $(addprefix $(ROOT)/,$(shell sed -n 's/^ *"\(tb\/[^"]*\.sv\)",\{0,1\}$$/\1/p' $(ROOT)/designs/porlock_ha.json))
ARRIVAL_PERIOD_NS := $(shell sed -n 's/^ *"period_ns": *\([0-9.]*\),\{0,1\}$$/\1/p' $(ROOT)/designs/porlock_ha.json)
ARRIVAL_TABLE = python3 $(ROOT)/scripts/arrival_table.py --seeds "$(ARRIVAL_SEEDS)" --latencies "$(ARRIVAL_LATENCIES)"

.PHONY: ordering-arrival ordering-arrival-runs ordering-arrival-bad

$(ARRIVAL_WORK)/bench.obj/bench: $(SIM_LIBERTY_CELLS) $(ARRIVAL_RTL) $(ARRIVAL_BENCH)
	mkdir -p $(ARRIVAL_WORK)
	test -n "$(ARRIVAL_RTL)" && test -n "$(ARRIVAL_BENCH)" || { echo "no sources in designs/porlock_ha.json"; exit 1; }
	verilator --binary --timing -j $(ARRIVAL_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module porlock_ha_tb --Mdir $(ARRIVAL_WORK)/bench.obj -o bench \
	    $(SIM_LIBERTY_CELLS) $(wildcard $(ROOT)/rtl/models/*.sv) $(ARRIVAL_RTL) $(ARRIVAL_BENCH) \
	    > $(ARRIVAL_WORK)/compile.log 2>&1 || { grep -E '^%Error' $(ARRIVAL_WORK)/compile.log | head -20; exit 1; }

# +test=arrival for every seed at each memory latency, one log, exit status and run time in ms each
ordering-arrival-runs: $(ARRIVAL_WORK)/bench.obj/bench
	rm -rf $(ARRIVAL_WORK)/runs
	mkdir -p $(ARRIVAL_WORK)/runs
	cd $(ROOT) && for seed in $(ARRIVAL_SEEDS); do for latency in $(ARRIVAL_LATENCIES); do \
	    echo $$seed $$latency; done; done | \
	xargs -P $(ARRIVAL_THREADS) -n 2 sh -c 'run=$(ARRIVAL_WORK)/runs/seed$$0_mem$$1; start=$$(date +%s%N); \
	    timeout $(ARRIVAL_TIMEOUT) $(ARRIVAL_WORK)/bench.obj/bench +test=arrival +seed=$$0 +mem_latency=$$1 \
	        +period_ns=$(ARRIVAL_PERIOD_NS) > $$run.log 2>&1; \
	    echo $$? > $$run.status; echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $$run.ms'

ordering-arrival: ordering-arrival-runs
	$(ARRIVAL_TABLE) --dir $(ARRIVAL_WORK)/runs --name rtl

# The runs' logs, edited: every figure at the limit must pass, and with one figure below it,
# or its line deleted or garbled, the table must fail on that run alone.
ARRIVAL_EDITED = seed2_mem128
ordering-arrival-bad: ordering-arrival-runs
	rm -rf $(ARRIVAL_WORK)/tests
	status=0; \
	for case in at_limit below_limit line_missing line_garbled; do \
	    mkdir -p $(ARRIVAL_WORK)/tests/$$case; \
	    for log in $(ARRIVAL_WORK)/runs/*.log; do \
	        run=$$(basename $$log .log); \
	        sed -f $(ROOT)/tests/cases/arrival_at_limit.sed $$log > $(ARRIVAL_WORK)/tests/$$case/$$run.log; \
	        cp $(ARRIVAL_WORK)/runs/$$run.status $(ARRIVAL_WORK)/runs/$$run.ms $(ARRIVAL_WORK)/tests/$$case/; \
	    done; \
	    if [ $$case != at_limit ]; then \
	        sed -i -f $(ROOT)/tests/cases/arrival_$$case.sed $(ARRIVAL_WORK)/tests/$$case/$(ARRIVAL_EDITED).log; \
	        cmp -s $(ARRIVAL_WORK)/runs/$(ARRIVAL_EDITED).log $(ARRIVAL_WORK)/tests/$$case/$(ARRIVAL_EDITED).log && status=1; \
	    fi; \
	    $(ARRIVAL_TABLE) --dir $(ARRIVAL_WORK)/tests/$$case --name $$case > $(ARRIVAL_WORK)/tests/$$case.table; \
	    result=$$?; \
	    grep -E '^(MISS|ordering-arrival)' $(ARRIVAL_WORK)/tests/$$case.table; \
	    if [ $$case = at_limit ]; then [ $$result -eq 0 ] || status=1; else \
	        [ $$result -ne 0 ] || status=1; \
	        [ $$(grep -c '^MISS' $(ARRIVAL_WORK)/tests/$$case.table) -eq 1 ] || status=1; \
	        grep -q '^MISS seed 2 memory 128: ' $(ARRIVAL_WORK)/tests/$$case.table || status=1; \
	    fi; \
	done; \
	grep -q '^MISS seed 2 memory 128: 989 ordered per 1,000 cycles' $(ARRIVAL_WORK)/tests/below_limit.table || status=1; \
	grep -q '^MISS seed 2 memory 128: no arrival line' $(ARRIVAL_WORK)/tests/line_missing.table || status=1; \
	grep -q '^MISS seed 2 memory 128: no arrival line' $(ARRIVAL_WORK)/tests/line_garbled.table || status=1; \
	exit $$status
