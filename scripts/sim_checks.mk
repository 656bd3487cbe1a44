ROOT ?= $(CURDIR)
BUILD ?= $(ROOT)/build

SIM_WORK ?= $(BUILD)/sim
SIM_TIMEOUT ?= 7200
SIM_BANK_ODB ?= $(BUILD)/ha_bank/results/asap7/ha_bank/eco/6_final.odb
SIM_TOP_ODB ?= $(BUILD)/porlock_ha/results/asap7/porlock_ha/eco/6_final.odb
SIM_RTL ?= $(ROOT)/rtl
SIM_BANK_NETLIST ?= $(SIM_WORK)/ha_bank.v
SIM_TOP_NETLIST ?= $(SIM_WORK)/porlock_ha.v

SIM_CELL_SOURCES = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SIM_CELLS = $(SIM_WORK)/asap7_cells.v
SIM_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_*)))
SIM_LIBERTY_CELLS = $(SIM_WORK)/asap7_liberty_cells.v
SIM_ICG_SIZES = x1 x2 x2p67DC x3 x4 x4DC x5 x5p33DC x6p67DC x8DC
SIM_RTL_NAMES := $(shell sed -n 's/^ *"rtl\/\([^"]*\.sv\)",\{0,1\}$$/\1/p' $(ROOT)/designs/porlock_ha.json)
SIM_IVERILOG = iverilog -g2012 -Wno-timescale
SIM_KNOWN_NOTES = ifnone with an edge-sensitive path|constant selects in always_

count_cells = $$(grep -cE '^ *$(1)_ASAP7_75t_[A-Z]+ ' $(2) || true)

.PHONY: sim-checks sim-scan sim-scan-bank sim-scan-bad sim-reset sim-reset-bad sim-reset-netlist

sim-checks: sim-scan-bank sim-scan sim-scan-bad sim-reset sim-reset-bad sim-reset-netlist

# cell models
# the kit's models are given for RVT only, and the LVT and SLVT cells have the
# same functions, so each set is renamed. The models have no delays, so flop
# and latch outputs get 50 ps to keep a flop from taking its neighbour's new
# value at the same edge where the clock tree's branches differ in depth.
$(SIM_CELLS):
	test -n "$(SIM_CELL_SOURCES)" || { echo "no ASAP7 cell models under $(FLOW_HOME)"; exit 1; }
	mkdir -p $(SIM_WORK)
	for vt in R L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	      -e 's/^\([[:space:]]*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.05 (\2, \3);/' \
	      $(SIM_CELL_SOURCES) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v; \
	done > $@.new
	test $$(grep -c 'buf #0.05 (QN\?,' $@.new) -gt 0
	mv $@.new $@

# Verilator can't read the tables of the kit's Verilog models, so the scan
# flush takes the liberty functions through yosys
$(SIM_LIBERTY_CELLS): $(ROOT)/tests/sim/asap7_icg.v
	test $(words $(SIM_LIBERTY)) -eq 15 || { echo "expected 15 TT liberty files under $(FLOW_HOME)"; exit 1; }
	mkdir -p $(SIM_WORK)
	yosys -q -l $@.log -p "$(foreach lib,$(SIM_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new"
	for vt in R L SL; do \
	  for size in $(SIM_ICG_SIZES); do \
	    sed "s/asap7_icg/ICG$${size}_ASAP7_75t_$$vt/" $(ROOT)/tests/sim/asap7_icg.v; \
	  done; \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v; \
	done >> $@.new
	mv $@.new $@

# netlists, written from each level's database
$(SIM_WORK)/ha_bank.v: $(SIM_BANK_ODB)
	mkdir -p $(SIM_WORK)
	SIM_ODB=$< SIM_NETLIST=$@ openroad -exit -no_init $(ROOT)/tests/sim/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

$(SIM_WORK)/porlock_ha.v: $(SIM_TOP_ODB)
	mkdir -p $(SIM_WORK)
	SIM_ODB=$< SIM_NETLIST=$@ openroad -exit -no_init $(ROOT)/tests/sim/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

# scan flush: $(1) run name, $(2) defines, $(3) netlists, $(4) scan flops, $(5) flops without scan.
# Verilator folds the functional logic away under the constant scan_en, which
# makes the top's run several times faster than Icarus on the kit's models.
SIM_SCAN_TOOL ?= verilator
SIM_SCAN_JOBS ?= 2

ifeq ($(SIM_SCAN_TOOL),icarus)
SIM_SCAN_MODELS = $(SIM_CELLS)
sim_scan_build = $(SIM_IVERILOG) $(2) -s scan_flush_tb -o $(SIM_WORK)/$(1).vvp $(ROOT)/tests/sim/scan_flush_tb.sv \
	  $(SIM_CELLS) $(wildcard $(ROOT)/rtl/models/*.sv) $(3)
sim_scan_binary = vvp -n $(SIM_WORK)/$(1).vvp
else
SIM_SCAN_MODELS = $(SIM_LIBERTY_CELLS)
sim_scan_build = verilator --binary --timing -j $(SIM_SCAN_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  $(2) --top-module scan_flush_tb --Mdir $(SIM_WORK)/$(1).obj -o $(1) $(ROOT)/tests/sim/scan_flush_tb.sv \
	  $(SIM_LIBERTY_CELLS) $(wildcard $(ROOT)/rtl/models/*.sv) $(3)
sim_scan_binary = $(SIM_WORK)/$(1).obj/$(1)
endif

define sim_scan_run
	start=$$(date +%s); \
	$(sim_scan_build) > $(SIM_WORK)/$(1).compile.log 2>&1 \
	  || { grep -vE '$(SIM_KNOWN_NOTES)' $(SIM_WORK)/$(1).compile.log | tail -20; exit 1; }; \
	echo "build time $$(( $$(date +%s) - start )) s with $(SIM_SCAN_TOOL)" > $(SIM_WORK)/$(1).log
	start=$$(date +%s); \
	timeout $(SIM_TIMEOUT) $(sim_scan_binary) +scan_flops=$(strip $(4)) +plain_flops=$(strip $(5)) >> $(SIM_WORK)/$(1).log 2>&1; \
	status=$$?; \
	echo "run time $$(( $$(date +%s) - start )) s, exit $$status" >> $(SIM_WORK)/$(1).log
	grep -E '^(chain|scan|shift|build time|run time)' $(SIM_WORK)/$(1).log
endef

sim-scan-bank: $(SIM_SCAN_MODELS) $(SIM_BANK_NETLIST)
	$(call sim_scan_run,scan_bank,-DSCAN_BANK,$(SIM_BANK_NETLIST),\
	  $(call count_cells,SDF[HL]x[0-9],$(SIM_BANK_NETLIST)),\
	  $(call count_cells,(DFF|DHL|DLL)[A-Za-z0-9]*,$(SIM_BANK_NETLIST)))
	grep -q '^scan flush: PASS' $(SIM_WORK)/scan_bank.log

# chains 0 to 7 run through the four bank instances
sim-scan: $(SIM_SCAN_MODELS) $(SIM_BANK_NETLIST) $(SIM_TOP_NETLIST)
	banks=$$(grep -cE '^ *ha_bank ' $(SIM_TOP_NETLIST) || true); test "$$banks" -eq 4
	$(call sim_scan_run,scan_top,,$(SIM_TOP_NETLIST) $(SIM_BANK_NETLIST),\
	  $$(( $(call count_cells,SDF[HL]x[0-9],$(SIM_TOP_NETLIST)) + 4 * $(call count_cells,SDF[HL]x[0-9],$(SIM_BANK_NETLIST)) )),\
	  $$(( $(call count_cells,(DFF|DHL|DLL)[A-Za-z0-9]*,$(SIM_TOP_NETLIST)) + 4 * $(call count_cells,(DFF|DHL|DLL)[A-Za-z0-9]*,$(SIM_BANK_NETLIST)) )))
	grep -q '^scan flush: PASS' $(SIM_WORK)/scan_top.log

# copies of the bank's netlist with one chain cut and with one flop left out of
# its chain, which the flush must refuse
sim-scan-bad: $(SIM_SCAN_MODELS) $(SIM_BANK_NETLIST)
	sed -f $(ROOT)/tests/cases/scan_chain_broken.sed $(SIM_BANK_NETLIST) > $(SIM_WORK)/ha_bank_broken.v
	! cmp -s $(SIM_BANK_NETLIST) $(SIM_WORK)/ha_bank_broken.v
	$(call sim_scan_run,scan_broken,-DSCAN_BANK,$(SIM_WORK)/ha_bank_broken.v,\
	  $(call count_cells,SDF[HL]x[0-9],$(SIM_WORK)/ha_bank_broken.v),\
	  $(call count_cells,(DFF|DHL|DLL)[A-Za-z0-9]*,$(SIM_WORK)/ha_bank_broken.v))
	grep -q '^scan flush: FAIL' $(SIM_WORK)/scan_broken.log
	grep -q '^chain [01]: FAIL' $(SIM_WORK)/scan_broken.log
	awk -f $(ROOT)/tests/cases/scan_flop_bypassed.awk $(SIM_BANK_NETLIST) $(SIM_BANK_NETLIST) > $(SIM_WORK)/ha_bank_bypassed.v
	$(call sim_scan_run,scan_bypassed,-DSCAN_BANK,$(SIM_WORK)/ha_bank_bypassed.v,\
	  $(call count_cells,SDF[HL]x[0-9],$(SIM_WORK)/ha_bank_bypassed.v),\
	  $(call count_cells,(DFF|DHL|DLL)[A-Za-z0-9]*,$(SIM_WORK)/ha_bank_bypassed.v))
	grep -q '^scan flush: FAIL' $(SIM_WORK)/scan_bypassed.log

# four-state reset: $(1) run name, $(2) sources
define sim_reset_run
	$(SIM_IVERILOG) -s reset_x_tb -o $(SIM_WORK)/$(1).vvp $(ROOT)/tests/sim/reset_x_tb.sv \
	  $(2) $(wildcard $(ROOT)/rtl/models/*.sv) $(SIM_CELLS) > $(SIM_WORK)/$(1).compile.log 2>&1 \
	  || { grep -vE '$(SIM_KNOWN_NOTES)' $(SIM_WORK)/$(1).compile.log | head -20; exit 1; }
	start=$$(date +%s); \
	timeout $(SIM_TIMEOUT) vvp -n $(SIM_WORK)/$(1).vvp > $(SIM_WORK)/$(1).log 2>&1; \
	status=$$?; \
	echo "run time $$(( $$(date +%s) - start )) s, exit $$status" >> $(SIM_WORK)/$(1).log
	grep -vE '^(VCD|.*\$$finish called)' $(SIM_WORK)/$(1).log
endef

sim-reset: $(SIM_CELLS)
	$(call sim_reset_run,reset_rtl,$(addprefix $(SIM_RTL)/,$(SIM_RTL_NAMES)))
	grep -q '^reset x check: PASS' $(SIM_WORK)/reset_rtl.log

# a copy of the RTL with one reset taken out, which the check must refuse
sim-reset-bad: $(SIM_CELLS)
	rm -rf $(SIM_WORK)/rtl_bad
	mkdir -p $(SIM_WORK)/rtl_bad
	cp $(SIM_RTL)/*.sv $(SIM_WORK)/rtl_bad/
	sed -i -f $(ROOT)/tests/cases/reset_removed.sed $(SIM_WORK)/rtl_bad/bank_entry.sv
	! cmp -s $(SIM_RTL)/bank_entry.sv $(SIM_WORK)/rtl_bad/bank_entry.sv
	$(call sim_reset_run,reset_bad,$(addprefix $(SIM_WORK)/rtl_bad/,$(SIM_RTL_NAMES)))
	grep -q '^reset x check: FAIL' $(SIM_WORK)/reset_bad.log

sim-reset-netlist: $(SIM_CELLS) $(SIM_BANK_NETLIST) $(SIM_TOP_NETLIST)
	$(call sim_reset_run,reset_netlist,$(SIM_TOP_NETLIST) $(SIM_BANK_NETLIST))
	grep -q '^reset x check: PASS' $(SIM_WORK)/reset_netlist.log
