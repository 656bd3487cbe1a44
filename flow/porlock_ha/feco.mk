# Release 1.2's functional ECO, which runs at commit 731c4fb and is not part of this build:
# make start and make top-feco there rebuild it (with start.mk, start.sh, start.sha256 and
# feco_patch.tcl).
# Release 1.2: the functional ECO of DR-32 on release 1.1's routed top, which make start rebuilds
# under $(BUILD)/start, with release 1.1's bank taken from there as it is. It runs as release 1.1's
# ECO stage did, in two steps. The variant "feco_route" removes the fill, applies the patch
# (feco_patch.tcl), whose new cells go into free sites beside the registers that they join with
# every start cell locked, and routes the whole top again from release 1.1's guides, with new
# guides for the touched nets only (12 threads); it repairs nothing. The variant "feco" then runs
# release 1.1's swap step on that result against the bank budgets. Routing the touched nets alone
# left corners of the new wires within 20 nm of kept wires, which the detailed router does not
# check against wiring that it holds fixed (*Release 1.2 functional ECO*).
TOP_FECO_ROUTE := $(TOP_WORK)/results/asap7/porlock_ha/feco_route
TOP_FECO := $(TOP_WORK)/results/asap7/porlock_ha/feco
TOP_FECO_ROUTE_ORFS = $(TOP_ORFS_PLACED) FLOW_VARIANT=feco_route NUM_CORES=12
TOP_FECO_ORFS = $(TOP_ORFS_PLACED) FLOW_VARIANT=feco NUM_CORES=4
.PHONY: top-feco bank-start
top-feco: $(TOP_FECO)/6_final.odb

$(START_TOP).odb:
	$(MAKE) --no-print-directory start

bank-start: $(START_TOP).odb
	test -L $(BUILD)/ha_bank || ! test -e $(BUILD)/ha_bank \
	    || { echo "$(BUILD)/ha_bank is a bank of its own; release 1.2 takes release 1.1's from the start"; exit 1; }
	ln -sfn start/build/ha_bank $(BUILD)/ha_bank

$(TOP_FECO_ROUTE)/6_final.odb: $(START_TOP).odb $(ROOT)/flow/porlock_ha/feco_patch.tcl $(ROOT)/flow/common/eco.tcl \
        $(ROOT)/constraints/porlock_ha.sdc | bank-start
	mkdir -p $(TOP_FECO_ROUTE) $(TOP_WORK)/logs/asap7/porlock_ha/feco_route $(TOP_WORK)/reports/asap7/porlock_ha/feco_route
	$(TOP_FECO_ROUTE_ORFS) ECO_IN_ODB=$(START_TOP).odb ECO_IN_SPEF=$(START_TOP).spef ECO_INCREMENTAL=0 \
	    ECO_PATCH_TCL=$(ROOT)/flow/porlock_ha/feco_patch.tcl RUN_SCRIPT=$(ROOT)/flow/common/eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco run
	cp $(START_TOP).sdc $(TOP_FECO_ROUTE)/6_1_fill.sdc
	cp $(START_TOP).sdc $(TOP_FECO_ROUTE)/6_final.sdc
	$(TOP_FECO_ROUTE_ORFS) do-6_report
	test -s $(TOP_FECO_ROUTE)/6_final.spef

$(TOP_FECO)/6_1_fill.odb: $(TOP_FECO_ROUTE)/6_final.odb $(TOP_BANK_BUDGET_LIB) $(ROOT)/flow/common/eco_swap.tcl
	mkdir -p $(TOP_FECO) $(TOP_WORK)/logs/asap7/porlock_ha/feco $(TOP_WORK)/reports/asap7/porlock_ha/feco
	$(TOP_FECO_ORFS) TOP_BANK_SLOW_LIB=$(TOP_BANK_BUDGET_LIB) ECO_IN_ODB=$(TOP_FECO_ROUTE)/6_final.odb \
	    ECO_IN_SPEF=$(TOP_FECO_ROUTE)/6_final.spef ECO_HOLD_MARGIN=10 RUN_SCRIPT=$(ROOT)/flow/common/eco_swap.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco run
	cp $(START_TOP).sdc $(TOP_FECO)/6_1_fill.sdc
	cp $(START_TOP).sdc $(TOP_FECO)/6_final.sdc

$(TOP_FECO)/6_final.odb: $(TOP_FECO)/6_1_fill.odb
	$(TOP_FECO_ORFS) do-6_report do-gds
	test -s $(TOP_FECO)/6_final.gds

