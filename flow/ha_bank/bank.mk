BANK_CORES ?= 4
BANK_WORK = $(BUILD)/ha_bank
BANK_RESULTS = $(BANK_WORK)/results/asap7/ha_bank/base
BANK_PLACED = $(BANK_WORK)/ci/3_place.odb

# the platform sets DONT_USE_CELLS itself, so it is given here. DFFHQx4 has no
# scan twin, and the ICG that clock_gate instantiates must stay usable. The scan
# flops stay usable too, so that repair can size them after the swap; synthesis
# maps no flop onto their scan mux.
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

BANK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/ha_bank/config.mk \
	WORK_HOME=$(BANK_WORK) \
	NUM_CORES=$(BANK_CORES) \
	DONT_USE_CELLS='$(BANK_DONT_USE)'

bank_setting = $(shell $(BANK_ORFS) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
BANK_LIBS = $(call bank_setting,LIB_FILES)

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-ci bank-checks bank-check-floorplan \
	bank-check-floorplan-bad bank-ci-checks-bad bank-early bank-timing bank-clean

bank-synth:
	$(BANK_ORFS) synth

bank-floorplan:
	$(BANK_ORFS) floorplan

bank-place:
	$(BANK_ORFS) place
	mkdir -p $(dir $(BANK_PLACED))
	cp $(BANK_RESULTS)/3_place.odb $(BANK_PLACED)

bank-cts: bank-place
	$(BANK_ORFS) cts

bank-ci: bank-place
	$(MAKE) --no-print-directory bank-checks bank-check-floorplan bank-timing

# the committed SDC in both sign-off modes, on the placed database. In shift,
# scan_en holds the root clock gate open, which OpenSTA can't time through.
bank-checks:
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode CHECK_GATE_HELD_OPEN=$$( [ $$mode = shift ] && echo 1 || echo 0 ) \
	    CHECK_ODB=$(BANK_PLACED) CHECK_SDC=$(ROOT)/constraints/ha_bank.sdc CHECK_LIBS="$(BANK_LIBS)" \
	    openroad -exit -no_init -threads $(BANK_CORES) $(ROOT)/flow/common/ci_checks.tcl \
	    > $(BANK_WORK)/ci_checks_$$mode.log 2>&1 \
	  || { tail -30 $(BANK_WORK)/ci_checks_$$mode.log; exit 1; }; \
	  grep "^ci checks" $(BANK_WORK)/ci_checks_$$mode.log; \
	done

bank-check-floorplan:
	CHECK_ODB=$(BANK_PLACED) MAX_ROUTING_LAYER=$(call bank_setting,MAX_ROUTING_LAYER) \
	  openroad -exit -no_init $(ROOT)/scripts/check_floorplan.tcl

# a copy of the placed database with one fault of each kind, which the check must refuse
bank-check-floorplan-bad: $(BANK_PLACED)
	mkdir -p $(BANK_WORK)/tests
	CHECK_ODB=$(BANK_PLACED) BAD_ODB=$(BANK_WORK)/tests/floorplan_bad.odb \
	  openroad -exit -no_init $(ROOT)/tests/cases/check_floorplan_bad.tcl
	! CHECK_ODB=$(BANK_WORK)/tests/floorplan_bad.odb MAX_ROUTING_LAYER=M7 \
	  openroad -exit -no_init $(ROOT)/scripts/check_floorplan.tcl > $(BANK_WORK)/tests/floorplan_bad.log 2>&1
	grep -q "^check_floorplan: [1-9][0-9]* misses" $(BANK_WORK)/tests/floorplan_bad.log
	grep -E "^(MISS|check_floorplan)" $(BANK_WORK)/tests/floorplan_bad.log

# the landing checks on a faulty copy of the placed database and SDC, which they must refuse
bank-ci-checks-bad: $(BANK_PLACED)
	mkdir -p $(BANK_WORK)/tests
	CHECK_ODB=$(BANK_PLACED) BAD_ODB=$(BANK_WORK)/tests/ci_checks_bad.odb \
	  openroad -exit -no_init $(ROOT)/tests/cases/ci_checks_bad.tcl
	sed -f $(ROOT)/tests/cases/ci_checks_bad.sed $(ROOT)/constraints/ha_bank.sdc > $(BANK_WORK)/tests/ci_checks_bad.sdc
	! SIGNOFF_MODE=func CHECK_ODB=$(BANK_WORK)/tests/ci_checks_bad.odb CHECK_SDC=$(BANK_WORK)/tests/ci_checks_bad.sdc \
	  CHECK_LIBS="$(BANK_LIBS)" openroad -exit -no_init -threads $(BANK_CORES) $(ROOT)/flow/common/ci_checks.tcl \
	  > $(BANK_WORK)/tests/ci_checks_bad.log 2>&1
	grep -q "^ci checks (func): [1-9][0-9]* failed" $(BANK_WORK)/tests/ci_checks_bad.log
	grep -E "^(FAIL|ci checks)" $(BANK_WORK)/tests/ci_checks_bad.log

# placed timing at SS under the committed constraints
bank-timing:
	set -o pipefail; CHECK_ODB=$(BANK_PLACED) CHECK_SDC=$(ROOT)/constraints/ha_bank.sdc CHECK_LIBS="$(BANK_LIBS)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -exit -no_init -threads $(BANK_CORES) $(ROOT)/flow/common/placed_timing.tcl \
	  | tee $(BANK_WORK)/placed_timing.log | sed -n '/^placed timing/,$$p'

bank-early: $(BANK_PLACED)
	signoff run signoff/ha_bank.toml --early $(BANK_PLACED)

bank-clean:
	rm -rf $(BANK_WORK)

.PHONY: bank-route bank-final
bank-route: bank-place
	$(BANK_ORFS) route

bank-final: bank-place
	$(BANK_ORFS) finish

# a clean build runs the whole bank flow once; later runs go through bank-final
$(BANK_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory bank-final

# ECO stage on the routed bank, in two steps.
# 1. Variant "eco_route": setup and hold repair against its extracted parasitics, routing again
#    from the guides, and the flow's final report. Margins in ps: setup by 60, because routing
#    again from the guides moved the worst path by 12 to 33 ps (margins of 15 and 30 left +2.9 and
#    -3.0 ps) and sign-off reads 3 ps less than the flow; hold by 10 for flat timing, which reads
#    hold inside a block 4 to 6 ps worse than alone.
# 2. Variant "eco": threshold-voltage swaps on that result (flow/common/eco_swap.tcl), which keep
#    every wire: the cells of paths under 15 ps of setup go one step faster, where hold keeps its
#    10 ps. Step 1 alone left a clean build at -6.6 ps; two swaps took it to +3.2 ps.
# Then the flow's final report and GDS in "eco", which the views and sign-off read.
BANK_ECO_ROUTE = $(BANK_WORK)/results/asap7/ha_bank/eco_route
BANK_ECO = $(BANK_WORK)/results/asap7/ha_bank/eco
BANK_ECO_ROUTE_ORFS = $(BANK_ORFS) FLOW_VARIANT=eco_route
BANK_ECO_ORFS = $(BANK_ORFS) FLOW_VARIANT=eco
.PHONY: bank-eco
bank-eco: $(BANK_ECO)/6_final.odb

$(BANK_ECO_ROUTE)/6_1_fill.odb: $(BANK_RESULTS)/6_final.odb $(ROOT)/flow/common/eco.tcl $(ROOT)/constraints/ha_bank.sdc \
        $(ROOT)/flow/ha_bank/bank.mk
	mkdir -p $(BANK_ECO_ROUTE) $(BANK_WORK)/logs/asap7/ha_bank/eco_route $(BANK_WORK)/reports/asap7/ha_bank/eco_route
	$(BANK_ECO_ROUTE_ORFS) ECO_IN_ODB=$(BANK_RESULTS)/6_final.odb ECO_SETUP_MARGIN=60 ECO_HOLD_MARGIN=10 \
	    RUN_SCRIPT=$(ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	cp $(BANK_RESULTS)/6_1_fill.sdc $(BANK_ECO_ROUTE)/6_1_fill.sdc
	cp $(BANK_RESULTS)/6_1_fill.sdc $(BANK_ECO_ROUTE)/6_final.sdc

$(BANK_ECO_ROUTE)/6_final.odb: $(BANK_ECO_ROUTE)/6_1_fill.odb
	$(BANK_ECO_ROUTE_ORFS) do-6_report
	test -s $(BANK_ECO_ROUTE)/6_final.spef

$(BANK_ECO)/6_1_fill.odb: $(BANK_ECO_ROUTE)/6_final.odb $(ROOT)/flow/common/eco_swap.tcl
	mkdir -p $(BANK_ECO) $(BANK_WORK)/logs/asap7/ha_bank/eco $(BANK_WORK)/reports/asap7/ha_bank/eco
	$(BANK_ECO_ORFS) ECO_IN_ODB=$(BANK_ECO_ROUTE)/6_final.odb ECO_IN_SPEF=$(BANK_ECO_ROUTE)/6_final.spef \
	    ECO_HOLD_MARGIN=10 ECO_SWAP_SETUP_MARGIN=15 \
	    RUN_SCRIPT=$(ROOT)/flow/common/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_eco run
	cp $(BANK_RESULTS)/6_1_fill.sdc $(BANK_ECO)/6_1_fill.sdc
	cp $(BANK_RESULTS)/6_1_fill.sdc $(BANK_ECO)/6_final.sdc

$(BANK_ECO)/6_final.odb: $(BANK_ECO)/6_1_fill.odb
	$(BANK_ECO_ORFS) do-6_report do-gds
	test -s $(BANK_ECO)/6_final.gds

# hand-off views from the ECO's result: LEF abstract, one Liberty per corner (each
# in a session of its own), netlist, SPEF, GDS, SDC
BANK_VIEWS_DIR = $(BANK_WORK)/views
.PHONY: bank-views
bank-views: $(BANK_VIEWS_DIR)/ha_bank_slow.lib $(BANK_VIEWS_DIR)/ha_bank_typ.lib $(BANK_VIEWS_DIR)/ha_bank_fast.lib
	cp $(BANK_ECO)/6_final.v $(BANK_ECO)/6_final.spef $(BANK_ECO)/6_final.gds $(BANK_VIEWS_DIR)/
	cp $(ROOT)/constraints/ha_bank.sdc $(BANK_VIEWS_DIR)/

$(BANK_VIEWS_DIR)/ha_bank_%.lib: $(BANK_ECO)/6_final.odb $(ROOT)/flow/common/views.tcl $(ROOT)/constraints/ha_bank.sdc
	mkdir -p $(BANK_VIEWS_DIR)
	$(BANK_ECO_ORFS) CORNERS=$* VIEWS_CORNER=$* VIEWS_DIR=$(BANK_VIEWS_DIR) \
	    RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$* run > $(BANK_WORK)/views_$*.log 2>&1 \
	  || { tail -20 $(BANK_WORK)/views_$*.log; exit 1; }
	test -s $@

$(BANK_VIEWS_DIR)/ha_bank.lef: $(BANK_VIEWS_DIR)/ha_bank_slow.lib
