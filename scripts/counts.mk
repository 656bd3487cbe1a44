COUNT_WORK ?= $(BUILD)/counts
COUNT_BANK_ODB ?= $(BUILD)/ha_bank/results/asap7/ha_bank/eco/6_final.odb
COUNT_BANK_PLACED_NETLIST ?= $(BUILD)/ha_bank/results/asap7/ha_bank/base/1_2_yosys.v
COUNT_TOP_ODB ?= $(BUILD)/porlock_ha/results/asap7/porlock_ha/eco/6_final.odb
COUNT_TOP_NETLIST ?= $(BUILD)/porlock_ha/results/asap7/porlock_ha/base/1_2_yosys.v

.PHONY: cell-counts cell-counts-bad

# The bank is synthesized flat, so a second synthesis of the same RTL and settings keeps its units
# as modules for their counts. Its module names carry a $, which the list given to the flow's make
# must double.
COUNT_BANK_RESULTS = $(COUNT_WORK)/ha_bank/results/asap7/ha_bank/base
COUNT_BANK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/ha_bank/config.mk WORK_HOME=$(COUNT_WORK)/ha_bank NUM_CORES=2 \
	DONT_USE_CELLS='$(BANK_DONT_USE)'

$(COUNT_BANK_RESULTS)/1_synth.odb: $(wildcard $(ROOT)/rtl/ha_bank.sv $(ROOT)/rtl/bank_*.sv) \
        $(addprefix $(ROOT)/rtl/,clock_gate.sv sync_2ff.sv sram_hdr_32x46.sv sram_line_64x256.sv) $(ROOT)/flow/ha_bank/config.mk
	mkdir -p $(COUNT_WORK)
	$(COUNT_BANK_ORFS) do-yosys-canonicalize > $(COUNT_WORK)/ha_bank_synth.log 2>&1
	units=$$(sed -n 's/^module \\\(bank_[a-z]*\$$ha_bank\.u_[a-z]*\)$$/\1/p' \
	        $(COUNT_BANK_RESULTS)/1_1_yosys_canonicalize.rtlil | sed 's/\$$/$$$$/' | tr '\n' ' '); \
	test -n "$$units" || { echo "cell counts: no bank unit in the canonical RTLIL"; exit 1; }; \
	$(COUNT_BANK_ORFS) SYNTH_KEEP_MODULES="$$units" do-yosys do-1_synth >> $(COUNT_WORK)/ha_bank_synth.log 2>&1 \
	  || { tail -20 $(COUNT_WORK)/ha_bank_synth.log; exit 1; }

count_session = COUNT_LEVEL=$(1) COUNT_NETLIST=$(2) COUNT_ODB=$(3) COUNT_UNITS_BY=$(4) \
    COUNT_PARTITIONS="$(5)" COUNT_FLAT_NETLIST=$(6) COUNT_REPORT=$(7) \
    openroad -exit -no_init -threads 1 $(ROOT)/scripts/cell_counts.tcl > $(7).log 2>&1

# the bank by cones, the same rule on the kept-unit synthesis where the names say the answer,
# and the top by its names
cell-counts: $(COUNT_BANK_RESULTS)/1_synth.odb
	status=0; \
	$(call count_session,ha_bank,$(COUNT_BANK_RESULTS)/1_2_yosys.v,$(COUNT_BANK_ODB),cones,,$(COUNT_BANK_PLACED_NETLIST),$(COUNT_WORK)/ha_bank.txt) \
	  || status=1; \
	$(call count_session,ha_bank,$(COUNT_BANK_RESULTS)/1_2_yosys.v,$(COUNT_BANK_RESULTS)/1_synth.odb,cones,,,$(COUNT_WORK)/ha_bank_cones.txt) \
	  || status=1; \
	$(call count_session,porlock_ha,$(COUNT_TOP_NETLIST),$(COUNT_TOP_ODB),names,ha_bank,,$(COUNT_WORK)/porlock_ha.txt) \
	  || status=1; \
	for report in ha_bank ha_bank_cones porlock_ha; do \
	    sed -n '/^cell counts/,$$p' $(COUNT_WORK)/$$report.txt.log; \
	done; \
	exit $$status

# a bank netlist whose CAM has no cells, and a database that is not there
cell-counts-bad: $(COUNT_BANK_RESULTS)/1_synth.odb
	mkdir -p $(COUNT_WORK)/tests
	! $(call count_session,ha_bank,$(ROOT)/tests/cases/cell_counts_empty_unit.v,$(COUNT_BANK_RESULTS)/1_synth.odb,cones,,,$(COUNT_WORK)/tests/empty_unit.txt)
	grep -q "^cell counts ha_bank: FAIL" $(COUNT_WORK)/tests/empty_unit.txt.log
	grep -E "^(FAIL|cell counts)" $(COUNT_WORK)/tests/empty_unit.txt.log
	! test -e $(COUNT_WORK)/tests/missing.odb
	! $(call count_session,ha_bank,$(COUNT_BANK_RESULTS)/1_2_yosys.v,$(COUNT_WORK)/tests/missing.odb,cones,,,$(COUNT_WORK)/tests/missing.txt)
	grep -q "^cell counts ha_bank: FAIL" $(COUNT_WORK)/tests/missing.txt.log
	grep -E "^(FAIL|cell counts)" $(COUNT_WORK)/tests/missing.txt.log
