# Purlin-LBT implementation flow

LEVEL ?= lbt_subband
BUILD := build/$(LEVEL)
PYTHON ?= python3
KIT := build/kit/kit.tcl

include tools/tools.mk
include flow/settings/$(LEVEL).mk

RTL_FILES := $(sort $(foreach dir,$(RTL_DIRS),$(wildcard $(dir)/*.sv)))
SETTINGS := flow/settings/$(LEVEL).tcl
SDC := constraints/$(LEVEL).sdc /opt/signoff/sdc.tcl
SESSION := flow/scripts/open.tcl flow/scripts/checkpoint.tcl
# Each checkpoint has a stamp beside it with the hash of all that its stage reads. The stamp is
# rewritten only when that hash changes, so a stage is redone on new content, whatever the dates.
STAMP = $(PYTHON) flow/setup/stamp.py
TIMED = /usr/bin/time -a -o $(BUILD)/logs/times.txt -f "$(1) %e s %M kB"

.DELETE_ON_ERROR:
.PHONY: help setup synth floorplan scan pdn place picture abstract check early clean FORCE

help:
	@echo "make setup                     technology kit under build/kit"
	@echo "make synth|floorplan|scan|pdn|place [LEVEL=$(LEVEL)]"
	@echo "make picture                   layout picture of the placed level"
	@echo "make abstract                  LEF and timing views of the placed level"
	@echo "make check                     floorplan and scan targets on the placed DEF"
	@echo "make early                     sign-off constraints and taps on the placed DEF"

setup: $(KIT)
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.odb
picture: $(BUILD)/reports/5_place.png
abstract: $(foreach corner,SS TT FF,$(BUILD)/abstract/$(LEVEL)_$(corner).lib)

# Technology kit
KIT_SOURCES := $(foreach name,fakeram_256x64 fakeram7_256x32,\
	$(FLOW_HOME)/platforms/asap7/lef/$(name).lef $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)

build/kit.stamp: FORCE
	@$(STAMP) $@ --text "FLOW_HOME=$(FLOW_HOME)" flow/setup/kit.py $(KIT_SOURCES)

$(KIT): build/kit.stamp
	$(PYTHON) flow/setup/kit.py --out build/kit

# Synthesis
$(BUILD)/1_synth.stamp: FORCE | $(KIT)
	@$(STAMP) $@ --text "$(SYNTH)" --text "$(SYNTH_VERSION)" $(SYNTH_SCRIPT) $(SETTINGS) $(SDC) $(KIT) $(RTL_FILES)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	@mkdir -p $(BUILD)/logs
	@test -n "$(RTL_FILES)" || { echo "no RTL in $(RTL_DIRS)"; exit 1; }
	$(call TIMED,synth) $(SYNTH) $(LEVEL) $(BUILD) $(RTL_FILES) > $(BUILD)/logs/1_synth.log 2>&1 \
		|| { tail -n 40 $(BUILD)/logs/1_synth.log; exit 1; }
	@grep "^synth:" $(BUILD)/logs/1_synth.log

# Layout stages: checkpoint, input, script, further inputs
define stage
$(BUILD)/$(1).stamp: FORCE | $(2)
	@$$(STAMP) $$@ --text "$$(PNR)" --text "$$(PNR_VERSION)" flow/scripts/$(3).tcl $$(SESSION) $$(SETTINGS) $$(SDC) $$(KIT) $(2) $(4)

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	@mkdir -p $(BUILD)/logs
	LEVEL=$(LEVEL) FLOW_IN=$(2) FLOW_OUT=$(BUILD)/$(1) $$(call TIMED,$(1)) $$(PNR) flow/scripts/$(3).tcl \
		> $(BUILD)/logs/$(1).log 2>&1 || { tail -n 40 $(BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call stage,2_floorplan,$(BUILD)/1_synth.v,floorplan))
$(eval $(call stage,3_scan,$(BUILD)/2_floorplan.odb,scan_swap))
$(eval $(call stage,4_pdn,$(BUILD)/3_scan.odb,power_grid))
$(eval $(call stage,5_place,$(BUILD)/4_pdn.odb,place,flow/scripts/scan_stitch.tcl))

# Picture
$(BUILD)/reports/5_place.stamp: FORCE | $(BUILD)/5_place.odb
	@$(STAMP) $@ --text "$(VIEWER_VERSION)" flow/scripts/picture.tcl $(BUILD)/5_place.def

$(BUILD)/reports/5_place.png: $(BUILD)/reports/5_place.stamp
	PICTURE_DEF=$(BUILD)/5_place.def PICTURE_PNG=$@ $(VIEWER) flow/scripts/picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
		|| { tail -n 20 $(BUILD)/logs/picture.log; exit 1; }

# Abstract, one session for each corner; the slow one also writes the LEF
define view
$(BUILD)/abstract/$(LEVEL)_$(1).stamp: FORCE | $(BUILD)/5_place.odb
	@$$(STAMP) $$@ --text "$$(PNR)" --text "$$(PNR_VERSION)" flow/scripts/abstract.tcl $$(SESSION) $$(SETTINGS) $$(SDC) $$(KIT) $(BUILD)/5_place.odb

$(BUILD)/abstract/$(LEVEL)_$(1).lib: $(BUILD)/abstract/$(LEVEL)_$(1).stamp
	LEVEL=$(LEVEL) FLOW_IN=$(BUILD)/5_place.odb FLOW_CORNER=$(1) $$(call TIMED,abstract_$(1)) $$(PNR) flow/scripts/abstract.tcl \
		> $(BUILD)/logs/abstract_$(1).log 2>&1 || { tail -n 40 $(BUILD)/logs/abstract_$(1).log; exit 1; }
endef

$(foreach corner,SS TT FF,$(eval $(call view,$(corner))))

# Checks on the placed level
check: $(BUILD)/5_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --def $(BUILD)/5_place.def \
		--start-def $(BUILD)/3_scan.def --kit build/kit

early: $(BUILD)/5_place.odb
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $(BUILD)/5_place.def

clean:
	rm -rf $(BUILD)

FORCE:
