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

# Codebook memory map, read from the macro models after the acceptance load
MEMMAP_WORK := build/checks/memmap
MEMMAP_BENCH := tb/lbt_tb_pkg.sv tb/lbt_ring_host.sv tb/lbt_memmap_tb.sv
MEMMAP_ARGS ?=
BENCH_SIM = $(CHECK_SIM) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

.PHONY: memmap-check lanes-latency

memmap-check: $(MEMMAP_BENCH) scripts/cell_models.py | $(KIT)
	rm -rf $(MEMMAP_WORK)
	mkdir -p $(MEMMAP_WORK)
	$(PYTHON) scripts/cell_models.py $(addprefix --cell ,$(KIT_CELLS_IN_RTL)) $(addprefix --liberty ,$(CELL_LIBS)) \
		--out $(MEMMAP_WORK)/cells.v
	$(BENCH_SIM) --top lbt_memmap_tb $(MEMMAP_BENCH) $(ALL_RTL) $(MACRO_MODELS) $(MEMMAP_WORK)/cells.v \
		$(MEMMAP_ARGS) > $(MEMMAP_WORK)/sim.log 2>&1; \
		status=$$?; grep "^memory map:" $(MEMMAP_WORK)/sim.log; \
		if [ $$status -ne 0 ]; then grep -m 10 "ERROR\|FATAL\|error:" $(MEMMAP_WORK)/sim.log || tail -n 20 $(MEMMAP_WORK)/sim.log; exit 1; fi; \
		grep -q "^memory map: [1-9][0-9]* words checked, 0 mismatches, [0-9]* unloaded words, 0 written" $(MEMMAP_WORK)/sim.log \
		&& grep -q "^MEMMAP PASS" $(MEMMAP_WORK)/sim.log || exit 1

# The sign-off bench's runs at each accepted lane count, against the model's cases for
# each count, and the margin of the snapshot conversion before the fixed scan start. lbt_top
# does not pass COV_LANES down and the simulator's -G reaches only tops, so tb/lbt_lanes.sv
# sets it in every partition by defparam, as a second top.
LANES_WORK := build/checks/lanes
LANE_COUNTS ?= 32 16 8
LANE_TESTS := $(shell sed -n 's/.*"+test=\([a-z_]*\)".*/\1/p' designs/lbt_top.json)
BENCH_FILES := $(shell grep -v '^rtl/' tb/lbt_tb.f)
LATENCY_LIMIT := 1150
# A shorter conversion time for the margin bench alone, to see its check fail
CONVERT_CYCLES ?=

lanes-latency: $(BENCH_FILES) tb/lbt_lanes.sv tb/lbt_convert_margin_tb.sv model/gen_cases.py scripts/cell_models.py | $(KIT)
	@test -n "$(LANE_TESTS)" || { echo "lanes: no bench runs in designs/lbt_top.json"; exit 1; }
	rm -rf $(LANES_WORK)
	mkdir -p $(LANES_WORK)
	$(PYTHON) scripts/cell_models.py $(addprefix --cell ,$(KIT_CELLS_IN_RTL)) $(addprefix --liberty ,$(CELL_LIBS)) \
		--out $(LANES_WORK)/cells.v
	@failed=0; \
	for lanes in $(LANE_COUNTS); do \
		$(PYTHON) model/gen_cases.py --lanes $$lanes --out $(LANES_WORK)/cases_lanes$$lanes > $(LANES_WORK)/cases_lanes$$lanes.log \
			|| { echo "lanes $$lanes: model cases failed"; failed=1; continue; }; \
		for test in $(LANE_TESTS); do \
			log=$(LANES_WORK)/lanes$${lanes}_$$test.log; \
			$(BENCH_SIM) --top lbt_tb --top lbt_lanes -G LANES=$$lanes $(BENCH_FILES) tb/lbt_lanes.sv $(ALL_RTL) \
				$(MACRO_MODELS) $(LANES_WORK)/cells.v +test=$$test +cases=$(LANES_WORK)/cases_lanes$$lanes +lanes=$$lanes \
				> $$log 2>&1; status=$$?; \
			latency=$$(sed -n 's/^FIGURE decision_latency_cycles //p' $$log); \
			if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then result=pass; else result=FAIL; failed=1; fi; \
			echo "lanes $$lanes $$test: $$result, decision latency $${latency:-not measured}"; \
			if [ $$result = FAIL ]; then grep -m 5 "ERROR\|error:" $$log || tail -n 5 $$log; fi; \
		done; \
		worst=$$(cat $(LANES_WORK)/lanes$${lanes}_*.log | sed -n 's/^FIGURE decision_latency_cycles //p' | sort -n | tail -n 1); \
		echo "lanes $$lanes: largest decision latency $${worst:-none} cycles, limit $(LATENCY_LIMIT)"; \
		[ -n "$$worst" ] && [ "$$worst" -le $(LATENCY_LIMIT) ] || failed=1; \
	done; \
	for lanes in $(LANE_COUNTS); do \
		log=$(LANES_WORK)/margin_lanes$$lanes.log; \
		$(BENCH_SIM) --top lbt_convert_margin_tb -G LANES=$$lanes $(if $(CONVERT_CYCLES),-D CONVERT_CYCLES=$(CONVERT_CYCLES)) \
			tb/lbt_convert_margin_tb.sv $(ALL_RTL) \
			$(MACRO_MODELS) $(LANES_WORK)/cells.v > $$log 2>&1 || failed=1; \
		grep "^conversion margin: lanes [0-9]*, smallest" $$log || { tail -n 5 $$log; failed=1; }; \
	done; \
	exit $$failed
