ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW := $(ROOT)/flow/porlock_ha

export PLATFORM = asap7
export DESIGN_NAME = porlock_ha
export DESIGN_NICKNAME = porlock_ha

# synthesis
export SYNTH_HDL_FRONTEND = slang
# the design file's sources; ha_bank stays a black box, but its SRAM wrappers parse only beside the
# macros' models
TOP_SOURCES := $(shell sed -n 's/^ *"\(rtl\/[^"]*\.sv\)",\{0,1\}$$/\1/p' $(ROOT)/designs/porlock_ha.json)
export VERILOG_FILES ?= $(addprefix $(ROOT)/,$(TOP_SOURCES)) $(wildcard $(ROOT)/rtl/models/*.sv)
export SDC_FILE = $(ROOT)/constraints/porlock_ha.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_BLACKBOXES = ha_bank
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_blackbox.tcl
# units keep their names (u_lane_cw/...), so that reports and placement queries find them
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# adders go through ABC and LVT gives the flops and clock buffers, as in the bank
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# corners for repair; the bank views come from its own flow
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_BANK_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_BANK_FAST_LIB)
# the typical set serves only the typical hand-off view
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TOP_BANK_TYP_LIB)
ifneq ($(TOP_BANK_LEF),)
export ADDITIONAL_LEFS = $(TOP_BANK_LEF)
export ADDITIONAL_LIBS = $(TOP_BANK_SLOW_LIB)
endif

# floorplan
# Channel between the banks of a pair: 10 um, under the specification's 12.
# Spine: 230 rows (62.1 um). The 778 ring pins of an edge, on every second M4 and M6 track between
# the M6 supply straps, need 48.2 um. With 186 rows (50.22 um) the spine's centre overflowed in
# global routing on M2, M4 and M6 once the claim logic and 7,700 hold buffers were in, so the
# spine grows for horizontal tracks.
export TOP_CHANNEL = 10
export TOP_SPINE_ROWS = 230
ifneq ($(TOP_BANK_LEF),)
TOP_OUTLINE := $(shell tclsh $(TOP_FLOW)/outline.tcl $(TOP_BANK_LEF) $(TOP_CHANNEL) $(TOP_SPINE_ROWS))
export DIE_AREA = 0 0 $(word 1,$(TOP_OUTLINE)) $(word 2,$(TOP_OUTLINE))
export CORE_AREA = $(DIE_AREA)
endif
export TOP_RING_PINS = $(ROOT)/scripts/ring_pin_order.txt
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/banks.tcl
# rows stop 20 sites and 2 rows short of the banks, which leaves their pin edge to the router
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl

# power grid
# M6 straps in the spine: 0.288 um, the nets alternating every 2.7 um, the first VDD 1.35 um up.
# scripts/ring_pin_order.tcl takes the same figures, so that no ring pin lies under a strap.
export TOP_M6_STRAP = 0.288 2.7 1.35
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl

# placement
# The spine's cells (3,100 um2 synthesized, 3,600 placed) fill 28% of the spine and channels
# (12,800 um2). A target density of 0.45 lets them gather at their pins and taps and still leaves
# room for repair.
export PLACE_DENSITY = 0.45
# repair aims 20% inside the slew and load limits: a fanout of 90 behind one
# BUFx10 met them at global route and missed the slew by 50 ps once extracted
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/post_place.tcl
export TNS_END_PERCENT = 100
# The crossbar's grant into the cw lane's insertion select met at global route and missed by 58 ps
# once routed and extracted, so repair aims 60 ps inside the period.
export SETUP_SLACK_MARGIN = 60
export SKIP_LAST_GASP = 1
export HOLD_SLACK_MARGIN = 10

# clock tree
# The tree starts at clk on the south edge and climbs the south channel. The builder reads each
# bank's insertion delay from its Liberty view and balances the spine's registers against it.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ROOT)/flow/common/pre_cts.tcl
# stock: TritonCTS builds the whole tree. designed: tree_build.tcl places the trunk up the south
# channel, a driver for each pair of bank pins, delay stages and an H-tree over the spine down to
# taps of 16 um, with the ungated registers in clusters of 16 behind a leaf driver each. TritonCTS
# builds only the gates' own trees. tree_balance.tcl then sets the delay stages so that the ungated
# registers meet the bank's port registers at FF, and hangs each gate on the node whose arrival plus
# the measured delay of the gate and its tree meets them too.
export TOP_CLOCK_TREE ?= stock
ifeq ($(TOP_CLOCK_TREE),designed)
export PRE_CTS_TCL = $(TOP_FLOW)/tree_build.tcl
endif
export TOP_TREE_BUFFER = BUFx24_ASAP7_75t_L
export TOP_TRUNK_STEP = 62
export TOP_TREE_TAP = 16
export TOP_TREE_DELAY_STAGES ?= 1
export TOP_TREE_CORNERS = fast
export TOP_LEAF_SIZE = 16
# gates: at most 8 on a gate driver within 20 um of them, 4 directly on a node's branch; a stage is
# taken as 20 ps until a branch is measured, and a gate within 6 ps of the target stays
export TOP_GATE_FANOUT = 8
export TOP_GATE_DIRECT = 4
export TOP_GATE_REACH = 20
export TOP_GATE_MOVES = 200
export TOP_TREE_STAGE = 20
export TOP_GATE_TOLERANCE = 6
# After the tree, the spine's chains are stitched again leaf by leaf.
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export TOP_CHAIN_BY_LEAF ?= 1
# The gates of the lanes' ring input registers stay where the builder put them (-1). Moved up the
# tree by their hold miss plus 30 ps, they took those registers 92 ps ahead of the mean of the
# port registers at SS, and sign-off's port skew (55.6 ps) failed on 556 of 1,584 of them.
export TOP_RING_EARLY ?= -1
export FLOW_SDC = $(SDC_FILE)

# routing: M7 crosses the banks, M8 and M9 carry the supply mesh only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The first top route stood at 21,660 violations after two passes of 25 minutes each, so detailed
# routing stops after eight passes and writes its markers after every pass.
export DETAILED_ROUTE_ARGS = -droute_end_iter 8 -drc_report_iter_step 1 -verbose 1

# stream-out: the banks' own GDS, whose SRAMs are empty cells
export ADDITIONAL_GDS = $(TOP_BANK_GDS)
export GDS_ALLOW_EMPTY = fake.*
