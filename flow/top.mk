# Top level stages, included by the Makefile: make top, or top-synth|top-floorplan|top-scan|top-pdn|top-place|top-picture
#
# The partition enters as its abstract (make abstract), so every top stage also stamps the
# partition's LEF and slow-corner view and is redone when a new abstract is written.

TOP := lbt_top
TOP_BUILD := build/$(TOP)
TOP_RTL_DIRS := rtl/common rtl/top
TOP_RTL_FILES := $(sort $(foreach dir,$(TOP_RTL_DIRS),$(wildcard $(dir)/*.sv)))
TOP_SETTINGS := flow/settings/$(TOP).tcl
TOP_SDC := constraints/$(TOP).sdc /opt/signoff/sdc.tcl
PARTITION_ABSTRACT ?= build/lbt_subband/abstract
TOP_VIEWS := $(PARTITION_ABSTRACT)/lbt_subband.lef $(PARTITION_ABSTRACT)/lbt_subband_SS.lib
TOP_TIMED = /usr/bin/time -a -o $(TOP_BUILD)/logs/times.txt -f "$(1) %e s %M kB"
export PARTITION_ABSTRACT

.PHONY: top top-synth top-floorplan top-scan top-pdn top-place top-picture top-clean

top: top-place top-picture
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-scan: $(TOP_BUILD)/3_scan.odb
top-pdn: $(TOP_BUILD)/4_pdn.odb
top-place: $(TOP_BUILD)/5_place.odb
top-picture: $(TOP_BUILD)/reports/5_place.png

top-clean:
	rm -rf $(TOP_BUILD)

# Synthesis, with the partitions as black boxes
$(TOP_BUILD)/1_synth.stamp: FORCE | $(KIT)
	@$(STAMP) $@ --text "$(SYNTH)" --text "$(SYNTH_VERSION)" $(SYNTH_SCRIPT) $(TOP_SETTINGS) $(TOP_SDC) $(KIT) \
		$(TOP_VIEWS) $(TOP_RTL_FILES)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.stamp
	@mkdir -p $(TOP_BUILD)/logs
	@test -n "$(TOP_RTL_FILES)" || { echo "no RTL in $(TOP_RTL_DIRS)"; exit 1; }
	$(call TOP_TIMED,synth) $(SYNTH) $(TOP) $(TOP_BUILD) $(TOP_RTL_FILES) > $(TOP_BUILD)/logs/1_synth.log 2>&1 \
		|| { tail -n 40 $(TOP_BUILD)/logs/1_synth.log; exit 1; }
	@grep "^synth:" $(TOP_BUILD)/logs/1_synth.log

# Layout stages: checkpoint, input, script, further inputs
define top_stage
$(TOP_BUILD)/$(1).stamp: FORCE | $(2)
	@$$(STAMP) $$@ --text "$$(PNR)" --text "$$(PNR_VERSION)" flow/scripts/$(3).tcl $$(SESSION) $$(TOP_SETTINGS) \
		$$(TOP_SDC) $$(KIT) $$(TOP_VIEWS) $(2) $(4)

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).stamp
	@mkdir -p $(TOP_BUILD)/logs
	LEVEL=$(TOP) FLOW_IN=$(2) FLOW_OUT=$(TOP_BUILD)/$(1) $$(call TOP_TIMED,$(1)) $$(PNR) flow/scripts/$(3).tcl \
		> $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -n 40 $(TOP_BUILD)/logs/$(1).log; exit 1; }
endef

$(eval $(call top_stage,2_floorplan,$(TOP_BUILD)/1_synth.v,top_floorplan))
$(eval $(call top_stage,3_scan,$(TOP_BUILD)/2_floorplan.odb,scan_swap))
$(eval $(call top_stage,4_pdn,$(TOP_BUILD)/3_scan.odb,top_power_grid))
$(eval $(call top_stage,5_place,$(TOP_BUILD)/4_pdn.odb,top_place,flow/scripts/scan_stitch.tcl))

# Picture of the placed top
$(TOP_BUILD)/reports/5_place.stamp: FORCE | $(TOP_BUILD)/5_place.odb
	@$(STAMP) $@ --text "$(VIEWER_VERSION)" flow/scripts/top_picture.tcl $(TOP_SETTINGS) $(KIT) $(TOP_VIEWS) \
		$(TOP_BUILD)/5_place.def

$(TOP_BUILD)/reports/5_place.png: $(TOP_BUILD)/reports/5_place.stamp
	PICTURE_DEF=$(TOP_BUILD)/5_place.def PICTURE_PNG=$@ $(VIEWER) flow/scripts/top_picture.tcl \
		> $(TOP_BUILD)/logs/picture.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/picture.log; exit 1; }

# Floorplan and scan targets of the placed top
.PHONY: top-check
top-check: $(TOP_BUILD)/5_place.odb
	$(PYTHON) scripts/check_top_floorplan.py --def $(TOP_BUILD)/5_place.def
