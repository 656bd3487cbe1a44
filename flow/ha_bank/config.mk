BANK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export BANK_ROOT
BANK_FLOW := $(BANK_ROOT)/flow/ha_bank

export DESIGN_NAME = ha_bank
export DESIGN_NICKNAME = ha_bank
export PLATFORM = asap7

export SKIP_REPORT_METRICS ?= 1

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(wildcard $(BANK_ROOT)/rtl/ha_bank.sv $(BANK_ROOT)/rtl/bank_*.sv) \
                        $(BANK_ROOT)/rtl/clock_gate.sv $(BANK_ROOT)/rtl/sync_2ff.sv \
                        $(BANK_ROOT)/rtl/sram_hdr_32x46.sv $(BANK_ROOT)/rtl/sram_line_64x256.sv
export SDC_FILE = $(BANK_ROOT)/constraints/ha_bank.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# synthesis
# the stock adder map and an RVT-first library leave a 20,000-cell block short of
# its clock, so adders go through ABC and LVT gives the flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# FSM extraction enumerated the transitions of a round-robin pointer for over 12
# minutes; recoding state registers brings nothing here
export SYNTH_ARGS = -noabc -nofsm

# floorplan
# The bank with its third output buffer place placed 3,779 um2 of cells besides
# the SRAMs (1,658 um2). The tree and repair add about 10%, so 53% needs a core of
# (1.10 * 3,779 + 1,658) / 0.53 = 10,972 um2, 120.42 x 91.26 um (338 rows) at the
# plan's aspect of 1.31, inside a 1.08 um margin for pin access. The width grows
# in steps of 1.728 um, a whole number of sites and of M5 pitches, so that the
# pins stay on the top's M5 tracks when a bank is mirrored.
export BANK_WIDTH = 122.580
export BANK_HEIGHT = 93.420
export BANK_INSET = 1.080
export DIE_AREA = 0 0 $(BANK_WIDTH) $(BANK_HEIGHT)
export CORE_AREA = $(BANK_INSET) $(BANK_INSET) \
                   $(shell echo "$(BANK_WIDTH) - $(BANK_INSET)" | bc) \
                   $(shell echo "$(BANK_HEIGHT) - $(BANK_INSET)" | bc)
export FOOTPRINT_TCL = $(BANK_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BANK_FLOW)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(BANK_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
# repair aims 20% inside the slew and load limits: a fanout of 90 behind one
# BUFx10 met them at global route and missed the slew by 50 ps once extracted
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export GPL_TIMING_DRIVEN = 1
# the routability mode's estimate never settled at the pin edge (7 to 14 rounds,
# 40 to 130 s), while a global route of its placement had no overflow either way
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(BANK_FLOW)/post_place.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BANK_ROOT)/flow/common/pre_cts.tcl
export POST_CTS_TCL = $(BANK_ROOT)/flow/common/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)

# corners for repair: the stock flow repairs one corner unless given both lists,
# and the SRAMs' typical-only views stand in at each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the typical set serves only the typical hand-off view
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# flat timing reads hold inside a block 4 to 6 ps worse than the block alone
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
