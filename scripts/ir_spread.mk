TOP_SIGNOFF_OUT ?= $(BUILD)/signoff/porlock_ha
BANK_IR_REPORT ?= $(BUILD)/signoff/ha_bank/report.json
OWN_WORK ?= $(BUILD)/own
OWN_THREADS ?= 2

.PHONY: ir-spread ir-spread-bad

ir_spread_session = TOP_SIGNOFF_OUT=$(TOP_SIGNOFF_OUT) BANK_IR_REPORT=$(1) IR_SPREAD_WORK=$(2) \
    openroad -exit -no_init -threads $(OWN_THREADS) $(ROOT)/scripts/ir_spread.tcl > $(2)/ir_spread.log 2>&1

# static drop of the top with each bank's current spread over its crossings with the M7 straps
ir-spread:
	mkdir -p $(OWN_WORK)/ir_spread
	status=0; \
	$(call ir_spread_session,$(BANK_IR_REPORT),$(OWN_WORK)/ir_spread) || status=1; \
	grep -E "^(VDD|VSS|ir_spread)" $(OWN_WORK)/ir_spread/ir_spread.log || tail -5 $(OWN_WORK)/ir_spread/ir_spread.log; \
	grep -q "^ir_spread: PASS$$" $(OWN_WORK)/ir_spread/ir_spread.log || status=1; \
	exit $$status

# a bank at 3.1% on VDD, which no drop of the top can bring within 3%
ir-spread-bad:
	mkdir -p $(OWN_WORK)/tests/ir_spread_bad
	! $(call ir_spread_session,$(ROOT)/tests/cases/ir_spread_bank_over.json,$(OWN_WORK)/tests/ir_spread_bad)
	grep -E "^((VDD|VSS): top|ir_spread)" $(OWN_WORK)/tests/ir_spread_bad/ir_spread.log
	grep -q "^VDD: top .* + 3.100 = .* FAIL$$" $(OWN_WORK)/tests/ir_spread_bad/ir_spread.log
	grep -q "^ir_spread: FAIL$$" $(OWN_WORK)/tests/ir_spread_bad/ir_spread.log
