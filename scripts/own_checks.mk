OWN_WORK ?= $(BUILD)/own
OWN_THREADS ?= 2

BANK_FINAL ?= $(BUILD)/ha_bank/results/asap7/ha_bank/eco/6_final
BANK_FINAL_ODB ?= $(BANK_FINAL).odb
BANK_FINAL_V ?= $(BANK_FINAL).v
BANK_FINAL_SPEF ?= $(BANK_FINAL).spef
TOP_FINAL ?= $(BUILD)/porlock_ha/results/asap7/porlock_ha/eco/6_final
TOP_FINAL_ODB ?= $(TOP_FINAL).odb
TOP_FINAL_V ?= $(TOP_FINAL).v
TOP_FINAL_SPEF ?= $(TOP_FINAL).spef
BANK_REPORT ?= $(BUILD)/signoff/ha_bank/report.json
TOP_REPORT ?= $(BUILD)/signoff/porlock_ha/report.json

OWN_ORFS_SETTING = $(shell $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/ha_bank/config.mk \
    print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
FLAT_SRAM_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram7_64x256.lib fakeregfile_32x46.lib)

.PHONY: own-checks own-checks-bad check-layout check-layout-bad check-ir-split check-ir-split-bad \
    power-idle check-idle-power check-idle-power-bad flat-timing flat-timing-bad clock-skew clock-skew-bad

OWN_CHECKS = check-layout check-ir-split check-idle-power flat-timing clock-skew
own-checks: $(OWN_CHECKS)
own-checks-bad: check-layout-bad check-ir-split-bad check-idle-power-bad flat-timing-bad clock-skew-bad

# utilization, channels, aspect and SLVT share of the routed databases
check-layout: $(BANK_FINAL_ODB) $(TOP_FINAL_ODB)
	mkdir -p $(OWN_WORK)
	status=0; \
	for odb in $^; do \
	    log=$(OWN_WORK)/layout_$$(basename $$odb .odb).log; \
	    CHECK_ODB=$$odb openroad -exit -no_init $(ROOT)/scripts/check_layout.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(MISS|ha_bank:|porlock_ha:|slvt|utilization|aspect|channel|check_layout)" $$log || tail -5 $$log; \
	done; \
	exit $$status

check-layout-bad: $(BANK_FINAL_ODB) $(TOP_FINAL_ODB)
	mkdir -p $(OWN_WORK)/tests
	for odb in $^; do \
	    bad=$(OWN_WORK)/tests/layout_bad_$$(basename $$odb); \
	    CHECK_ODB=$$odb BAD_ODB=$$bad openroad -exit -no_init $(ROOT)/tests/cases/check_layout_bad.tcl \
	        > $$bad.make.log 2>&1 || { tail -5 $$bad.make.log; exit 1; }; \
	    ! CHECK_ODB=$$bad openroad -exit -no_init $(ROOT)/scripts/check_layout.tcl > $$bad.log 2>&1 || exit 1; \
	    grep -q "^check_layout [a-z_]*: FAIL" $$bad.log || { tail -5 $$bad.log; exit 1; }; \
	    grep -E "^(MISS|check_layout)" $$bad.log; \
	done

# static drop of a bank and the top added up, from the two levels' sign-off reports
check-ir-split:
	python3 $(ROOT)/scripts/check_ir_split.py $(BANK_REPORT) $(TOP_REPORT)

# the top over its share on VDD, so that the sum passes 3%
check-ir-split-bad:
	mkdir -p $(OWN_WORK)/tests
	! python3 $(ROOT)/scripts/check_ir_split.py $(ROOT)/tests/cases/ir_split_bad_bank.json \
	    $(ROOT)/tests/cases/ir_split_bad_top.json > $(OWN_WORK)/tests/ir_split_bad.log 2>&1
	cat $(OWN_WORK)/tests/ir_split_bad.log
	grep -q "^check_ir_split: FAIL" $(OWN_WORK)/tests/ir_split_bad.log

# Standard-cell power in the bench's idle and workload runs, each over its own window. The two
# configurations add only a [power] table to each level's own, and their runs go to OWN_WORK.
POWER_RUNS = ha_bank:idle ha_bank:workload porlock_ha:idle porlock_ha:workload
power-idle:
	mkdir -p $(OWN_WORK)/power
	for run in $(POWER_RUNS); do \
	    level=$${run%%:*}; test=$${run##*:}; \
	    window=$$([ $$test = idle ] && echo idle || echo workload_window); \
	    printf 'include = "signoff/%s.toml"\nname = "%s-%s"\n\n[power]\nworkload = "test=%s"\nfrom_ns = "%s_start_ns"\nto_ns = "%s_end_ns"\n' \
	        $$level $$level $$test $$test $$window $$window > $(OWN_WORK)/power/$$level-$$test.toml; \
	    signoff run $(OWN_WORK)/power/$$level-$$test.toml --only power -j $(OWN_THREADS) \
	        --out $(OWN_WORK)/power/$$level-$$test || exit 1; \
	done

check-idle-power: power-idle
	python3 $(ROOT)/scripts/check_idle_power.py \
	    --level $(OWN_WORK)/power/porlock_ha-idle/report.json $(OWN_WORK)/power/porlock_ha-workload/report.json 1 \
	    --level $(OWN_WORK)/power/ha_bank-idle/report.json $(OWN_WORK)/power/ha_bank-workload/report.json 4 \
	    --sram-limits $(ROOT)/signoff/ha_bank.limits.toml

# idle at 21% of the workload
check-idle-power-bad:
	mkdir -p $(OWN_WORK)/tests
	! python3 $(ROOT)/scripts/check_idle_power.py \
	    --level $(ROOT)/tests/cases/idle_power_bad_idle.json $(ROOT)/tests/cases/idle_power_bad_workload.json 1 \
	    > $(OWN_WORK)/tests/idle_power_bad.log 2>&1
	cat $(OWN_WORK)/tests/idle_power_bad.log
	grep -q "^check_idle_power: FAIL" $(OWN_WORK)/tests/idle_power_bad.log

# flat timing of both levels, one mode and corner a session
FLAT_LIBS_SS = $(call OWN_ORFS_SETTING,WC_NLDM_LIB_FILES)
FLAT_LIBS_FF = $(call OWN_ORFS_SETTING,BC_NLDM_LIB_FILES)
FLAT_INPUTS = $(BANK_FINAL_V) $(BANK_FINAL_SPEF) $(TOP_FINAL_V) $(TOP_FINAL_SPEF)
flat_env = SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_LIBS="$(FLAT_LIBS_$(2))" \
    FLAT_SRAM_LIBS="$(FLAT_SRAM_LIBS)" FLAT_TOP_NETLIST=$(TOP_FINAL_V) FLAT_TOP_SPEF=$(TOP_FINAL_SPEF) \
    FLAT_BANK_NETLIST=$(BANK_FINAL_V) FLAT_BANK_SPEF=$(4)
flat_session = $(call flat_env,$(1),$(2),$(3),$(BANK_FINAL_SPEF)) \
    sta -no_init -no_splash -threads $(OWN_THREADS) -exit $(ROOT)/scripts/flat_timing.tcl > $(4) 2>&1

flat-timing: $(FLAT_INPUTS)
	mkdir -p $(OWN_WORK)/flat
	status=0; \
	$(foreach mode,func shift,$(foreach corner,SS FF, \
	    $(call flat_session,$(mode),$(corner),$(ROOT)/constraints/porlock_ha.sdc,$(OWN_WORK)/flat/$(mode)_$(corner).log) \
	        || status=1; \
	    grep -E "^(FAIL|flat timing|parasitics|clock gates|setup|hold|note)" $(OWN_WORK)/flat/$(mode)_$(corner).log;)) \
	exit $$status

# the func clock cut to 400 ps, which flat timing must refuse
flat-timing-bad: $(FLAT_INPUTS)
	mkdir -p $(OWN_WORK)/tests
	sed -f $(ROOT)/tests/cases/flat_timing_bad.sed $(ROOT)/constraints/porlock_ha.sdc > $(OWN_WORK)/tests/flat_timing_bad.sdc
	! cmp -s $(ROOT)/constraints/porlock_ha.sdc $(OWN_WORK)/tests/flat_timing_bad.sdc
	! $(call flat_session,func,SS,$(OWN_WORK)/tests/flat_timing_bad.sdc,$(OWN_WORK)/tests/flat_timing_bad.log)
	grep -q "^flat timing func SS: FAIL" $(OWN_WORK)/tests/flat_timing_bad.log
	grep -E "^(FAIL|flat timing|setup|hold)" $(OWN_WORK)/tests/flat_timing_bad.log

# clock arrival at the spine's registers and the banks' port registers, one corner a session
skew_session = $(call flat_env,func,$(1),$(ROOT)/constraints/porlock_ha.sdc,$(2)) \
    sta -no_init -no_splash -threads $(OWN_THREADS) -exit $(ROOT)/scripts/clock_skew.tcl > $(3) 2>&1

clock-skew: $(FLAT_INPUTS)
	mkdir -p $(OWN_WORK)/skew
	status=0; \
	$(foreach corner,SS FF, \
	    $(call skew_session,$(corner),$(BANK_FINAL_SPEF),$(OWN_WORK)/skew/$(corner).log) || status=1; \
	    sed -n '/^\(FAIL\|clock skew\)/,$$p' $(OWN_WORK)/skew/$(corner).log;) \
	exit $$status

# the bank's SPEF missing, which the check must refuse
clock-skew-bad: $(FLAT_INPUTS)
	mkdir -p $(OWN_WORK)/tests
	! test -e $(OWN_WORK)/tests/clock_skew_missing.spef
	! $(call skew_session,FF,$(OWN_WORK)/tests/clock_skew_missing.spef,$(OWN_WORK)/tests/clock_skew_bad.log)
	grep -q "^clock skew func FF: FAIL" $(OWN_WORK)/tests/clock_skew_bad.log
	grep -E "^(FAIL|clock skew)" $(OWN_WORK)/tests/clock_skew_bad.log
