# Checks of a level beside sign-off: equivalence, scan shift and four-state reset

PYTHON ?= python3
CHECKS := build/checks/$(LEVEL)
CHECK_THREADS ?= 4
CHECK_PNR = laypnr -threads $(CHECK_THREADS) -no_splash -exit
CHECK_SIM = poppy sim -nospecify

# The netlist under check is written from a stage of the flow. Give a later stage, or a
# netlist of your own, on the command line.
CHECK_STAGE ?= 5_place
CHECK_NETLIST ?= $(CHECKS)/$(CHECK_STAGE).v
PARTITION_STAGE ?= 5_place
PARTITION_NETLIST ?= build/checks/lbt_subband/$(PARTITION_STAGE).v
PARTITION_CHAINS ?= build/lbt_subband/scan_chains.txt

# Sources of each level. The top's reference reads the partition's ports alone.
CHECK_RTL_lbt_subband := $(sort $(wildcard rtl/common/*.sv rtl/partition/*.sv))
CHECK_RTL_lbt_top := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)) rtl/partition/lbt_subband.sv
CHECK_BOXES_lbt_top := lbt_subband
CHECK_RTL = $(CHECK_RTL_$(LEVEL))
CHECK_BOXES = $(CHECK_BOXES_$(LEVEL))
ALL_RTL := $(sort $(wildcard rtl/common/*.sv rtl/partition/*.sv rtl/top/*.sv))
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))
MACROS := $(basename $(notdir $(MACRO_MODELS)))
KIT_CELLS_IN_RTL = $(sort $(shell grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' $(ALL_RTL)))
CELL_LIBS = $(shell sed -n 's/^KIT_LIBS_SS_[A-Z]* := //p' build/kit/kit.mk)

# Partition chains pass through the top: u_sbN carries top chains 8N to 8N+7.
SCAN_PARTITIONS_lbt_top := u_sb0:0 u_sb1:8 u_sb2:16 u_sb3:24 u_sb4:32 u_sb5:40
SCAN_PARTITIONS = $(SCAN_PARTITIONS_$(LEVEL))
SCAN_NETLISTS = $(CHECK_NETLIST) $(if $(SCAN_PARTITIONS),$(PARTITION_NETLIST))
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
SCAN_WORK := $(CHECKS)/scan
XPROP_WORK := $(CHECKS)/xprop
XPROP_TB_lbt_subband := xprop_subband_tb
XPROP_TB_lbt_top := xprop_top_tb

include tools/eqcheck.mk

.PHONY: checks scan-shift xprop

# All three run, and any that fails fails the target.
checks:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k --no-print-directory eqcheck scan-shift xprop

# Netlist of a stage, as build/checks/LEVEL/STAGE.v
.PRECIOUS: build/checks/%.v
build/checks/%.v: build/%.odb scripts/write_netlist.tcl | $(KIT)
	@mkdir -p $(@D)
	LEVEL=$(patsubst %/,%,$(dir $*)) FLOW_IN=$< NETLIST_OUT=$@ $(CHECK_PNR) scripts/write_netlist.tcl \
		> $(@D)/$(notdir $*)_netlist.log 2>&1 || { tail -n 20 $(@D)/$(notdir $*)_netlist.log; exit 1; }

# Scan shift through every chain of the netlist, with models written from Liberty
scan-shift: $(SCAN_NETLISTS) scripts/scan_bench.py scripts/cell_models.py | $(KIT)
	rm -rf $(SCAN_WORK)
	mkdir -p $(SCAN_WORK)
	$(PYTHON) scripts/cell_models.py $(addprefix --netlist ,$(SCAN_NETLISTS)) $(addprefix --liberty ,$(CELL_LIBS)) \
		$(addprefix --modelled ,$(MACROS)) --out $(SCAN_WORK)/cells.v
	$(PYTHON) scripts/scan_bench.py --top $(LEVEL) --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) \
		$(if $(SCAN_PARTITIONS),--partition-netlist $(PARTITION_NETLIST) --partition-chains $(PARTITION_CHAINS)) \
		$(addprefix --partition ,$(SCAN_PARTITIONS)) --tie core_rst_n=1 --tie ring_rst_n=1 \
		--clock core_clk --clock ring_clk --period 10 --out $(SCAN_WORK)/scan_shift_tb.sv
	/usr/bin/time -f "scan shift: %e s %M kB" $(CHECK_SIM) --top scan_shift_tb $(SCAN_WORK)/scan_shift_tb.sv \
		$(SCAN_NETLISTS) $(SCAN_WORK)/cells.v $(MACRO_MODELS) > $(SCAN_WORK)/sim.log 2>&1; \
		status=$$?; grep "^scan shift:" $(SCAN_WORK)/sim.log; \
		if [ $$status -ne 0 ]; then grep -i -m 10 -A1 error $(SCAN_WORK)/sim.log || tail -n 20 $(SCAN_WORK)/sim.log; exit 1; fi; \
		grep -q "^scan shift: [0-9]* passed, 0 failed" $(SCAN_WORK)/sim.log || exit 1

# Four-state reset of the RTL with idle inputs
xprop: tb/xprop_tb.sv scripts/cell_models.py | $(KIT)
	@test -n "$(XPROP_TB_$(LEVEL))" || { echo "xprop: no bench for $(LEVEL)"; exit 1; }
	rm -rf $(XPROP_WORK)
	mkdir -p $(XPROP_WORK)
	$(PYTHON) scripts/cell_models.py $(addprefix --cell ,$(KIT_CELLS_IN_RTL)) $(addprefix --liberty ,$(CELL_LIBS)) \
		--out $(XPROP_WORK)/cells.v
	/usr/bin/time -f "four-state: %e s %M kB" $(CHECK_SIM) --top $(XPROP_TB_$(LEVEL)) tb/xprop_tb.sv $(ALL_RTL) \
		$(MACRO_MODELS) $(XPROP_WORK)/cells.v > $(XPROP_WORK)/sim.log 2>&1; \
		status=$$?; grep "^four-state:" $(XPROP_WORK)/sim.log; \
		if [ $$status -ne 0 ]; then grep -i -m 10 -A1 error $(XPROP_WORK)/sim.log || tail -n 20 $(XPROP_WORK)/sim.log; exit 1; fi; \
		grep -q "^four-state: 1 passed, 0 failed" $(XPROP_WORK)/sim.log || exit 1
