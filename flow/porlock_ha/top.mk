ROOT ?= $(CURDIR)
BUILD ?= $(ROOT)/build
NUM_CORES ?= 4

TOP_WORK := $(BUILD)/porlock_ha
TOP_CONFIG := $(ROOT)/flow/porlock_ha/config.mk
TOP_RESULTS := $(TOP_WORK)/results/asap7/porlock_ha/base

# bank abstract and timing views, written by the bank's flow
BANK_VIEWS ?= $(BUILD)/ha_bank/views
TOP_BANK_LEF ?= $(BANK_VIEWS)/ha_bank.lef
TOP_BANK_SLOW_LIB ?= $(BANK_VIEWS)/ha_bank_slow.lib
TOP_BANK_FAST_LIB ?= $(BANK_VIEWS)/ha_bank_fast.lib
TOP_BANK_TYP_LIB ?= $(BANK_VIEWS)/ha_bank_typ.lib
TOP_BANK_GDS ?= $(BANK_VIEWS)/6_final.gds
TOP_BANK_VIEWS := $(TOP_BANK_LEF) $(TOP_BANK_SLOW_LIB) $(TOP_BANK_FAST_LIB)

# the platform's list is replaced on the command line; DFFHQx4 has no scan twin, and the ICGs
# that clock_gate instantiates stay free to be resized
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
    WORK_HOME=$(TOP_WORK) ROOT=$(ROOT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_ORFS_PLACED = $(TOP_ORFS) TOP_BANK_LEF=$(TOP_BANK_LEF) \
    TOP_BANK_SLOW_LIB=$(TOP_BANK_SLOW_LIB) TOP_BANK_FAST_LIB=$(TOP_BANK_FAST_LIB) TOP_BANK_TYP_LIB=$(TOP_BANK_TYP_LIB) \
    TOP_BANK_GDS=$(TOP_BANK_GDS)

# The flow's stages up to routing and the ECO stage's repair and swap steps time the banks by a copy
# of the slow view that carries the bank's port budgets, so that repair keeps the spine's side of
# each budget. The final reports, the views and sign-off time the bank's own arcs. On the
# clean-checkout top of c9d86fb, whose ECO timed the bank's own arcs, xdout_valid of u_bank2 took
# 777 ps of the 761 that the bank leaves to the spine after routing and 765 ps after the ECO, while
# its path had 68 ps of setup slack against the bank's own arc; the ECO's setup repair now keeps a
# margin of 10 ps against the budgets.
TOP_BANK_BUDGET_LIB := $(TOP_WORK)/ha_bank_budget_slow.lib
TOP_ORFS_BUDGETED = $(TOP_ORFS_PLACED) TOP_BANK_SLOW_LIB=$(TOP_BANK_BUDGET_LIB)

$(TOP_BANK_BUDGET_LIB): $(TOP_BANK_SLOW_LIB) $(ROOT)/flow/porlock_ha/budget_view.tcl $(ROOT)/scripts/bank_sdc.tcl \
        $(ROOT)/constraints/ha_bank.sdc $(ROOT)/constraints/porlock_ha.sdc
	mkdir -p $(TOP_WORK)
	tclsh $(ROOT)/flow/porlock_ha/budget_view.tcl $(TOP_BANK_SLOW_LIB) $(ROOT)/constraints/ha_bank.sdc \
	    $(ROOT)/constraints/porlock_ha.sdc > $@.new
	mv $@.new $@

TOP_SOURCES := $(shell sed -n 's/^ *"\(rtl\/[^"]*\.sv\)",\{0,1\}$$/\1/p' $(ROOT)/designs/porlock_ha.json)
TOP_FLOW_FILES := $(TOP_CONFIG) $(ROOT)/constraints/porlock_ha.sdc $(ROOT)/flow/porlock_ha/synth_blackbox.tcl
TOP_SETTING = $(shell sed -n 's/^export $(1) = //p' $(TOP_CONFIG))

.PHONY: top-synth top-floorplan top-place top-report top-ring-pins top-cts top-route top-final top-views

top-synth: $(TOP_WORK)/synth.v
top-floorplan: $(TOP_WORK)/floorplan.odb
top-place: $(TOP_WORK)/place.odb
top-report: $(TOP_WORK)/place_timing_func.rpt
top-cts: $(TOP_WORK)/cts.odb
top-route: $(TOP_WORK)/route.odb
top-final: $(TOP_WORK)/final.odb
top-ring-pins: $(ROOT)/scripts/ring_pin_order.txt

$(TOP_WORK)/synth.v: $(addprefix $(ROOT)/,$(TOP_SOURCES)) $(wildcard $(ROOT)/rtl/models/*.sv) $(TOP_FLOW_FILES)
	mkdir -p $(TOP_WORK)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	cp $(TOP_RESULTS)/1_2_yosys.v $@


# heights of the ring pins follow the bank's height and the spine's M6 straps
$(ROOT)/scripts/ring_pin_order.txt: $(ROOT)/scripts/ring_pin_order.tcl $(TOP_BANK_LEF) $(TOP_CONFIG)
	tclsh $(ROOT)/scripts/ring_pin_order.tcl \
	    $(wordlist 3,4,$(shell tclsh $(ROOT)/flow/porlock_ha/outline.tcl $(TOP_BANK_LEF) \
	        $(call TOP_SETTING,TOP_CHANNEL) $(call TOP_SETTING,TOP_SPINE_ROWS))) \
	    $(call TOP_SETTING,TOP_M6_STRAP) > $@.new
	mv $@.new $@

$(TOP_WORK)/floorplan.odb: $(TOP_WORK)/synth.v $(TOP_BANK_VIEWS) $(TOP_BANK_BUDGET_LIB) $(ROOT)/scripts/ring_pin_order.txt \
        $(addprefix $(ROOT)/flow/porlock_ha/,outline.tcl pins.tcl banks.tcl pdn.tcl scan_swap.tcl)
	$(TOP_ORFS_BUDGETED) do-1_synth do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $@

$(TOP_WORK)/place.odb: $(TOP_WORK)/floorplan.odb $(ROOT)/scripts/scan_stitch.tcl \
        $(addprefix $(ROOT)/flow/porlock_ha/,scan_stitch.tcl post_place.tcl)
	$(TOP_ORFS_BUDGETED) do-place
	cp $(TOP_RESULTS)/3_place.odb $@

# placed timing in the flow's constraints and in each sign-off mode, and the bank port budgets (func)
$(TOP_WORK)/place_timing_func.rpt: $(TOP_WORK)/place.odb $(ROOT)/flow/porlock_ha/report.tcl
	rm -f $(TOP_WORK)/place_timing_*.rpt $(TOP_WORK)/bank_budgets.rpt
	for mode in flow func shift; do \
	    $(TOP_ORFS_PLACED) TOP_REPORT_DIR=$(TOP_WORK) TOP_REPORT_MODE=$$mode RUN_LOG_NAME_STEM=top_report_$$mode \
	        RUN_SCRIPT=$(ROOT)/flow/porlock_ha/report.tcl run || exit 1; \
	    test -s $(TOP_WORK)/place_timing_$$mode.rpt || exit 1; \
	done
	test -s $(TOP_WORK)/bank_budgets.rpt

$(TOP_WORK)/cts.odb: $(TOP_WORK)/place.odb $(addprefix $(ROOT)/flow/common/,pre_cts.tcl post_cts.tcl) \
        $(addprefix $(ROOT)/flow/porlock_ha/,post_cts.tcl tree_hold.tcl tree_edit.tcl tree_build.tcl tree_balance.tcl) \
        $(ROOT)/scripts/scan_stitch.tcl
	$(TOP_ORFS_BUDGETED) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $@

$(TOP_WORK)/route.odb: $(TOP_WORK)/cts.odb
	$(TOP_ORFS_BUDGETED) do-route
	cp $(TOP_RESULTS)/5_route.odb $@

$(TOP_WORK)/final.odb: $(TOP_WORK)/route.odb $(TOP_BANK_GDS) $(ROOT)/flow/porlock_ha/final_report.tcl
	$(TOP_ORFS_PLACED) do-finish do-gds
	cp $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/final.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_WORK)/final.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_WORK)/final.spef
	cp $(TOP_RESULTS)/6_final.odb $@

# ECO stage on the routed top, in two steps as the bank's. The default mode (TOP_ECO_MODE = route)
# first repairs slew, setup by sizing and Vt swaps and hold by buffers, gives any register beyond
# 60 um of its leaf clock driver a clock buffer of its own, and routes the whole top again from its
# guides, in the variant "eco_route" (10 threads); then it swaps threshold voltages on that result
# in the variant "eco": cells on hold paths within 10 ps go one step slower where their setup slack
# allows, and slew drivers one step faster. On the clean-checkout top the swaps alone left a hold
# miss of 2.8 ps on a path whose cells were all RVT already, a register's clock slew and one load;
# the route step cleared all three. The swap mode (TOP_ECO_MODE = swap) runs the second step alone
# on the flow's result. On the fourth top build, before the swap step existed, the route step alone
# moved the worst setup path from +52.2 to -64.6 ps. Its incremental variant
# (TOP_ECO_INCREMENTAL = 1) keeps the untouched wires, but its router stopped on a kept pin without
# access (DRT-1231), and the second call kept the first call's markers and did not converge in 64
# passes. The thread counts are pinned apart from NUM_CORES, so that a rebuild runs as the
# recorded run did.
TOP_ECO := $(TOP_WORK)/results/asap7/porlock_ha/eco
TOP_ECO_CORES ?= 4
TOP_ECO_INCREMENTAL ?= 0
TOP_ECO_MODE ?= route
TOP_ECO_ORFS = $(TOP_ORFS_PLACED) FLOW_VARIANT=eco NUM_CORES=$(TOP_ECO_CORES)
.PHONY: top-eco
top-eco: $(TOP_ECO)/6_final.odb

# TOP_ECO_MODE = route: repair, clock reach and routing again from the guides in the variant
# "eco_route" (10 threads), then the swaps on its result in "eco", as in the bank's ECO stage.
TOP_ECO_ROUTE := $(TOP_WORK)/results/asap7/porlock_ha/eco_route
TOP_ECO_ROUTE_CORES ?= 10
TOP_ECO_ROUTE_ORFS = $(TOP_ORFS_PLACED) FLOW_VARIANT=eco_route NUM_CORES=$(TOP_ECO_ROUTE_CORES)
ifeq ($(TOP_ECO_MODE),swap)
TOP_ECO_IN := $(TOP_WORK)/final
else
TOP_ECO_IN := $(TOP_ECO_ROUTE)/6_final
endif

$(TOP_ECO_ROUTE)/6_final.odb: $(TOP_WORK)/final.odb $(TOP_BANK_BUDGET_LIB) $(ROOT)/flow/common/eco.tcl \
        $(ROOT)/constraints/porlock_ha.sdc $(ROOT)/flow/porlock_ha/top.mk
	mkdir -p $(TOP_ECO_ROUTE) $(TOP_WORK)/logs/asap7/porlock_ha/eco_route $(TOP_WORK)/reports/asap7/porlock_ha/eco_route
	$(TOP_ECO_ROUTE_ORFS) TOP_BANK_SLOW_LIB=$(TOP_BANK_BUDGET_LIB) \
	    ECO_IN_ODB=$(TOP_WORK)/final.odb ECO_IN_SPEF=$(TOP_WORK)/final.spef ECO_INCREMENTAL=$(TOP_ECO_INCREMENTAL) \
	    ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=10 ECO_SETUP_MOVES=sizeup,vt_swap ECO_HOLD_MARGIN=10 \
	    ECO_CLOCK_REACH=60 ECO_CLOCK_BUFFER=BUFx4_ASAP7_75t_L \
	    RUN_SCRIPT=$(ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO_ROUTE)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO_ROUTE)/6_final.sdc
	$(TOP_ECO_ROUTE_ORFS) do-6_report
	test -s $(TOP_ECO_ROUTE)/6_final.spef

$(TOP_ECO)/6_1_fill.odb: $(TOP_ECO_IN).odb $(TOP_BANK_BUDGET_LIB) $(ROOT)/flow/common/eco_swap.tcl \
        $(ROOT)/constraints/porlock_ha.sdc $(ROOT)/flow/porlock_ha/top.mk
	mkdir -p $(TOP_ECO) $(TOP_WORK)/logs/asap7/porlock_ha/eco $(TOP_WORK)/reports/asap7/porlock_ha/eco
	$(TOP_ECO_ORFS) TOP_BANK_SLOW_LIB=$(TOP_BANK_BUDGET_LIB) ECO_IN_ODB=$(TOP_ECO_IN).odb ECO_IN_SPEF=$(TOP_ECO_IN).spef ECO_HOLD_MARGIN=10 \
	    RUN_SCRIPT=$(ROOT)/flow/common/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_eco run
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO)/6_final.sdc

$(TOP_ECO)/6_final.odb: $(TOP_ECO)/6_1_fill.odb
	$(TOP_ECO_ORFS) do-6_report do-gds
	test -s $(TOP_ECO)/6_final.gds

# hand-off views of the slice from the ECO stage's result: LEF abstract, one Liberty per corner (each in
# a session of its own), netlist, SPEF, GDS, SDC
TOP_VIEWS_DIR = $(TOP_WORK)/views
top-views: $(TOP_VIEWS_DIR)/porlock_ha_slow.lib $(TOP_VIEWS_DIR)/porlock_ha_typ.lib $(TOP_VIEWS_DIR)/porlock_ha_fast.lib
	cp $(TOP_ECO)/6_final.v $(TOP_ECO)/6_final.spef $(TOP_ECO)/6_final.gds $(TOP_VIEWS_DIR)/
	cp $(ROOT)/constraints/porlock_ha.sdc $(TOP_VIEWS_DIR)/

$(TOP_VIEWS_DIR)/porlock_ha_%.lib: $(TOP_ECO)/6_final.odb $(ROOT)/flow/common/views.tcl
	mkdir -p $(TOP_VIEWS_DIR)
	$(TOP_ECO_ORFS) CORNERS=$* VIEWS_CORNER=$* VIEWS_DIR=$(TOP_VIEWS_DIR) \
	    RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$* run > $(TOP_WORK)/views_$*.log 2>&1 \
	  || { tail -20 $(TOP_WORK)/views_$*.log; exit 1; }
	test -s $@

$(TOP_VIEWS_DIR)/porlock_ha.lef: $(TOP_VIEWS_DIR)/porlock_ha_slow.lib
