# Top level stages, included by the Makefile: make top, or top-synth|top-floorplan|top-scan|top-pdn|top-place,
# top-cts|top-grt|top-route|top-eco|top-final, top-gds|top-picture|top-handoff|top-flat, the document
# pictures top-readme-picture|top-floorplan-picture|top-congestion-picture, and the checks
# top-check|top-route-check, and top-bumps for sign-off's supply feed points
#
# The partition enters as its abstract (make abstract), so every top stage also stamps the
# partition's LEF and timing views and is redone when a new abstract is written.

TOP := lbt_top
TOP_BUILD := build/$(TOP)
TOP_RTL_DIRS := rtl/common rtl/top
TOP_RTL_FILES := $(sort $(foreach dir,$(TOP_RTL_DIRS),$(wildcard $(dir)/*.sv)))
TOP_SETTINGS := flow/settings/$(TOP).tcl
TOP_SDC := constraints/$(TOP).sdc /opt/signoff/sdc.tcl
PARTITION_ABSTRACT ?= build/lbt_subband/abstract
TOP_VIEWS := $(PARTITION_ABSTRACT)/lbt_subband.lef $(PARTITION_ABSTRACT)/lbt_subband_SS.lib $(PARTITION_ABSTRACT)/lbt_subband_FF.lib
TOP_TIMED = /usr/bin/time -a -o $(TOP_BUILD)/logs/times.txt -f "$(1) %e s %M kB"
export PARTITION_ABSTRACT

.PHONY: top top-synth top-floorplan top-scan top-pdn top-place top-cts top-grt top-route top-eco top-final top-picture top-clean

top: top-final top-route-check top-gds top-picture
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-scan: $(TOP_BUILD)/3_scan.odb
top-pdn: $(TOP_BUILD)/4_pdn.odb
top-place: $(TOP_BUILD)/5_place.odb
top-cts: $(TOP_BUILD)/5_1_cts.odb
top-grt: $(TOP_BUILD)/5_2_grt.odb
top-route: $(TOP_BUILD)/5_3_route.odb
top-eco: $(TOP_BUILD)/5_4_eco.odb
top-final: $(TOP_BUILD)/6_final.odb
top-picture: $(TOP_BUILD)/reports/5_place.png $(TOP_BUILD)/reports/5_3_route.png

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
TOP_STAGE_SCRIPTS := flow/scripts/top_views.tcl flow/scripts/top_report.tcl flow/scripts/top_route_guards.tcl \
	flow/scripts/top_clock_balance.tcl flow/scripts/top_strip_clock.tcl
$(eval $(call top_stage,5_1_cts,$(TOP_BUILD)/5_place.odb,top_clock_tree,$(TOP_STAGE_SCRIPTS)))
$(eval $(call top_stage,5_2_grt,$(TOP_BUILD)/5_1_cts.odb,top_global_route,$(TOP_STAGE_SCRIPTS) $(STAGE_FIGURES)))
$(eval $(call top_stage,5_3_route,$(TOP_BUILD)/5_2_grt.odb,top_detail_route,$(TOP_STAGE_SCRIPTS)))
$(eval $(call top_stage,5_4_eco,$(TOP_BUILD)/5_3_route.odb,top_eco,$(TOP_STAGE_SCRIPTS)))
$(eval $(call top_stage,6_final,$(TOP_BUILD)/5_4_eco.odb,top_final,$(TOP_STAGE_SCRIPTS) $(STAGE_FIGURES)))

# Picture of the placed top
$(TOP_BUILD)/reports/5_place.stamp: FORCE | $(TOP_BUILD)/5_place.odb
	@$(STAMP) $@ --text "$(VIEWER_VERSION)" flow/scripts/top_picture.tcl $(TOP_SETTINGS) $(KIT) $(TOP_VIEWS) \
		$(TOP_BUILD)/5_place.def

$(TOP_BUILD)/reports/5_place.png: $(TOP_BUILD)/reports/5_place.stamp
	PICTURE_DEF=$(TOP_BUILD)/5_place.def PICTURE_PNG=$@ $(VIEWER) flow/scripts/top_picture.tcl \
		> $(TOP_BUILD)/logs/picture.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/picture.log; exit 1; }

# Floorplan and scan targets of the placed top
.PHONY: top-check top-route-check top-bumps
top-check: $(TOP_BUILD)/5_place.odb
	$(PYTHON) scripts/check_top_floorplan.py --def $(TOP_BUILD)/5_place.def

# Layer plan of the routed top: the partitions' layers stay clear over them and in the keep-out
top-route-check: $(TOP_BUILD)/6_final.odb
	$(PYTHON) scripts/check_top_routing.py --def $(TOP_BUILD)/6_final.def --lef $(PARTITION_ABSTRACT)/lbt_subband.lef

# Supply feed points of sign-off, from the bumps that placement writes
top-bumps: $(TOP_BUILD)/5_place.odb
	$(PYTHON) scripts/bump_sources.py --config signoff/$(TOP).toml --def $(TOP_BUILD)/5_place.def \
		--bumps $(TOP_BUILD)/reports VDD VSS

# Side files of the final stage
$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb ;

# GDS of the final top with the kit's cells and the partition's GDS. The SRAM macros inside the
# partition have no layout in the kit and stay black boxes.
PARTITION_GDS ?= build/lbt_subband/9_final.gds
TOP_BLACK_BOXES := fakeram.*
TOP_KLAYOUT_VERSION = $(shell $(PYTHON) -c "import klayout; print(klayout.__version__)")

$(TOP_BUILD)/6_final.gds.stamp: FORCE | $(TOP_BUILD)/6_final.odb
	@$(STAMP) $@ --text "$(TOP_KLAYOUT_VERSION)" --text "$(TOP_BLACK_BOXES)" scripts/merge_top_gds.py $(KIT) \
		$(TOP_VIEWS) $(PARTITION_GDS) $(TOP_BUILD)/6_final.def

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.gds.stamp
	$(call TOP_TIMED,gds) $(PYTHON) scripts/merge_top_gds.py --def $(TOP_BUILD)/6_final.def --kit $(KIT) --top $(TOP) \
		--block lbt_subband $(PARTITION_ABSTRACT)/lbt_subband.lef $(PARTITION_GDS) --black-box '$(TOP_BLACK_BOXES)' \
		--out $@ > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/gds.log; exit 1; }

# Picture of the routed top with its signal and clock wires
$(TOP_BUILD)/reports/5_3_route.stamp: FORCE | $(TOP_BUILD)/5_3_route.odb
	@$(STAMP) $@ --text "$(VIEWER_VERSION)" flow/scripts/top_picture.tcl $(TOP_SETTINGS) $(KIT) $(TOP_VIEWS) \
		$(TOP_BUILD)/5_3_route.def

$(TOP_BUILD)/reports/5_3_route.png: $(TOP_BUILD)/reports/5_3_route.stamp
	PICTURE_DEF=$(TOP_BUILD)/5_3_route.def PICTURE_PNG=$@ PICTURE_ROUTES=1 PICTURE_WIDTH=1024 $(VIEWER) \
		flow/scripts/top_picture.tcl > $(TOP_BUILD)/logs/picture_route.log 2>&1 \
		|| { tail -n 20 $(TOP_BUILD)/logs/picture_route.log; exit 1; }

# Small picture of the final top for the README, committed with this rule as its generator
.PHONY: top-readme-picture
top-readme-picture: $(TOP_BUILD)/6_final.odb
	PICTURE_DEF=$(TOP_BUILD)/6_final.def PICTURE_PNG=doc/images/lbt_top_routed.png PICTURE_ROUTES=1 PICTURE_WIDTH=640 \
		$(VIEWER) flow/scripts/top_picture.tcl > $(TOP_BUILD)/logs/picture_readme.log 2>&1 \
		|| { tail -n 20 $(TOP_BUILD)/logs/picture_readme.log; exit 1; }

# Floorplan and congestion pictures of the top for the documents, committed with these rules as
# their generators. The global-route DEF keeps no routes, so the congestion picture's script
# routes it again in the viewer.
.PHONY: top-floorplan-picture top-congestion-picture
top-floorplan-picture: $(TOP_BUILD)/6_final.odb
	PICTURE_DEF=$(TOP_BUILD)/6_final.def PICTURE_PNG=doc/images/$(TOP)_floorplan.png PICTURE_WIDTH=1200 \
		$(VIEWER) flow/scripts/top_floorplan_picture.tcl > $(TOP_BUILD)/logs/picture_floorplan.log 2>&1 \
		|| { tail -n 20 $(TOP_BUILD)/logs/picture_floorplan.log; exit 1; }
	magick doc/images/$(TOP)_floorplan.png -colors 64 PNG8:doc/images/$(TOP)_floorplan.png

top-congestion-picture: $(TOP_BUILD)/5_2_grt.odb
	LEVEL=$(TOP) PICTURE_DEF=$(TOP_BUILD)/5_2_grt.def PICTURE_PNG=doc/images/$(TOP)_congestion.png PICTURE_WIDTH=1200 \
		$(VIEWER) flow/scripts/congestion_picture.tcl > $(TOP_BUILD)/logs/picture_congestion.log 2>&1 \
		|| { tail -n 20 $(TOP_BUILD)/logs/picture_congestion.log; exit 1; }
	magick doc/images/$(TOP)_congestion.png -colors 128 PNG8:doc/images/$(TOP)_congestion.png

# Hand-off views: GDS, DEF, netlist, SPEF of each corner, and the constraints of each mode and
# corner, as for the partition. ASAP7 has one set of extraction rules, so the SPEF of every corner
# holds the same parasitics. make top-handoff-update copies the constraints to handoff/.
TOP_HANDOFF := $(TOP_BUILD)/handoff
TOP_HANDOFF_WORK := $(TOP_BUILD)/handoff_work
TOP_MODES := func shift
TOP_CORNERS := SS TT FF
TOP_HANDOFF_TEXT := $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(TOP_HANDOFF)/$(TOP)_$(mode)_$(corner).sdc))
TOP_HANDOFF_VIEWS := $(TOP_HANDOFF_TEXT) $(addprefix $(TOP_HANDOFF)/$(TOP),.gds .def .v $(foreach corner,$(TOP_CORNERS),_$(corner).spef))
TOP_HANDOFF_CHECKS := $(foreach mode,$(TOP_MODES),$(TOP_BUILD)/reports/handoff_$(mode).txt)
TOP_HANDOFF_HEADER = $(PYTHON) scripts/handoff_views.py header $(addprefix --drop ,$(WRITER_HEADER_KEYS)) --level $(TOP) --target "make top-handoff"

.PHONY: top-gds top-handoff top-handoff-update
top-gds: $(TOP_BUILD)/6_final.gds
top-handoff: $(TOP_HANDOFF_VIEWS) $(TOP_HANDOFF_CHECKS)

$(TOP_HANDOFF)/$(TOP).gds: $(TOP_BUILD)/6_final.gds
	@mkdir -p $(TOP_HANDOFF)
	cp $< $@

$(TOP_HANDOFF)/$(TOP).def: $(TOP_BUILD)/6_final.def
	@mkdir -p $(TOP_HANDOFF)
	cp $< $@

$(TOP_HANDOFF)/$(TOP)_%.spef: $(TOP_BUILD)/6_final.spef
	@mkdir -p $(TOP_HANDOFF)
	cp $< $@

define top_handoff_sdc
$(TOP_HANDOFF_WORK)/$(1)_$(2).stamp: FORCE | $(TOP_BUILD)/6_final.odb
	@mkdir -p $(TOP_HANDOFF_WORK)
	@$$(STAMP) $$@ --text "$$(PNR)" --text "$$(PNR_VERSION)" flow/scripts/handoff.tcl $$(SESSION) $$(TOP_SETTINGS) \
		$$(TOP_SDC) $$(KIT) $$(TOP_VIEWS) $(PARTITION_ABSTRACT)/lbt_subband_TT.lib $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef

$(TOP_HANDOFF_WORK)/$(TOP)_$(1)_$(2).sdc $(TOP_HANDOFF_WORK)/$(1)_$(2)_signoff.txt $(if $(filter func_SS,$(1)_$(2)),$(TOP_HANDOFF)/$(TOP).v) &: \
		$(TOP_HANDOFF_WORK)/$(1)_$(2).stamp
	@mkdir -p $(TOP_HANDOFF)
	LEVEL=$(TOP) FLOW_IN=$(TOP_BUILD)/6_final.odb FLOW_SPEF=$(TOP_BUILD)/6_final.spef SIGNOFF_MODE=$(1) FLOW_CORNER=$(2) \
		HANDOFF_SDC=constraints/$(TOP).sdc HANDOFF_WRITE=$(TOP_HANDOFF_WORK)/$(TOP)_$(1)_$(2).sdc \
		HANDOFF_SLACK=$(TOP_HANDOFF_WORK)/$(1)_$(2)_signoff.txt $(if $(filter func_SS,$(1)_$(2)),HANDOFF_NETLIST=$(TOP_HANDOFF)/$(TOP).v) \
		$$(call TOP_TIMED,handoff_$(1)_$(2)) $$(PNR) flow/scripts/handoff.tcl > $(TOP_BUILD)/logs/handoff_$(1)_$(2).log 2>&1 \
		|| { tail -n 20 $(TOP_BUILD)/logs/handoff_$(1)_$(2).log; exit 1; }

$(TOP_HANDOFF)/$(TOP)_$(1)_$(2).sdc: $(TOP_HANDOFF_WORK)/$(TOP)_$(1)_$(2).sdc scripts/handoff_views.py
	$$(TOP_HANDOFF_HEADER) --origin "constraints/$(TOP).sdc by flow/scripts/handoff.tcl" --mode $(1) --corner $(2) --out $$@ $$<

$(TOP_HANDOFF_WORK)/$(1)_$(2)_handoff.txt: $(TOP_HANDOFF)/$(TOP)_$(1)_$(2).sdc $(TOP_HANDOFF_WORK)/$(1)_$(2).stamp
	LEVEL=$(TOP) FLOW_IN=$(TOP_BUILD)/6_final.odb FLOW_SPEF=$(TOP_BUILD)/6_final.spef SIGNOFF_MODE=$(1) FLOW_CORNER=$(2) \
		HANDOFF_SDC=$$< HANDOFF_SLACK=$$@ $$(call TOP_TIMED,handoff_check_$(1)_$(2)) $$(PNR) flow/scripts/handoff.tcl \
		> $(TOP_BUILD)/logs/handoff_check_$(1)_$(2).log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/handoff_check_$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(eval $(call top_handoff_sdc,$(mode),$(corner)))))

define top_handoff_check
$(TOP_BUILD)/reports/handoff_$(1).txt: scripts/handoff_views.py \
		$(foreach corner,$(TOP_CORNERS),$(TOP_HANDOFF_WORK)/$(1)_$(corner)_signoff.txt $(TOP_HANDOFF_WORK)/$(1)_$(corner)_handoff.txt)
	@mkdir -p $(TOP_BUILD)/reports
	$(PYTHON) scripts/handoff_views.py compare --out $$@ \
		--signoff $(foreach corner,$(TOP_CORNERS),$(TOP_HANDOFF_WORK)/$(1)_$(corner)_signoff.txt) \
		--handoff $(foreach corner,$(TOP_CORNERS),$(TOP_HANDOFF_WORK)/$(1)_$(corner)_handoff.txt)
endef

$(foreach mode,$(TOP_MODES),$(eval $(call top_handoff_check,$(mode))))

top-handoff-update: top-handoff
	@mkdir -p handoff
	cp $(TOP_HANDOFF_TEXT) handoff/

# Flat timing across the hierarchy: the top's and the partition's final netlists and SPEF, one
# session for each mode, then the flow's gate on both modes' slack. FLAT_TOP_STAGE names the top's
# last stage (an ECO's, say), and the results go to a folder flat beside it. The partition's files
# are read as they stand and never made from here, so that this target cannot start a partition
# build.
PARTITION_FINAL ?= build/lbt_subband/9_final
FLAT_TOP_STAGE ?= $(TOP_BUILD)/6_final
FLAT_BUILD := $(patsubst %/,%,$(dir $(FLAT_TOP_STAGE)))
TOP_FLAT := $(FLAT_BUILD)/flat
TOP_FLAT_INPUTS := $(FLAT_TOP_STAGE).v $(FLAT_TOP_STAGE).spef $(PARTITION_FINAL).v $(PARTITION_FINAL).spef
FLAT_TIMED = /usr/bin/time -a -o $(FLAT_BUILD)/logs/times.txt -f "$(1) %e s %M kB"

.PHONY: top-flat
top-flat: $(foreach mode,$(TOP_MODES),$(TOP_FLAT)/$(mode)_summary.txt)
	$(PYTHON) scripts/flow_slack.py --flat $(TOP_FLAT)

define top_flat_mode
$(TOP_FLAT)/$(1).stamp: FORCE | $(FLAT_TOP_STAGE).odb
	@test -f $(PARTITION_FINAL).v -a -f $(PARTITION_FINAL).spef || { echo "no $(PARTITION_FINAL).v or .spef"; exit 1; }
	@mkdir -p $(TOP_FLAT) $(FLAT_BUILD)/logs
	@$$(STAMP) $$@ --text "$$(PNR)" --text "$$(PNR_VERSION)" scripts/flat_timing.tcl $$(TOP_SETTINGS) $$(TOP_SDC) $$(KIT) \
		$(TOP_FLAT_INPUTS)

$(TOP_FLAT)/$(1)_summary.txt: $(TOP_FLAT)/$(1).stamp
	SIGNOFF_MODE=$(1) FLAT_TOP_NETLIST=$(FLAT_TOP_STAGE).v FLAT_TOP_SPEF=$(FLAT_TOP_STAGE).spef \
		FLAT_PARTITION_NETLIST=$(PARTITION_FINAL).v FLAT_PARTITION_SPEF=$(PARTITION_FINAL).spef FLAT_OUT=$(TOP_FLAT) \
		$$(call FLAT_TIMED,flat_$(1)) $$(PNR) scripts/flat_timing.tcl > $(FLAT_BUILD)/logs/flat_$(1).log 2>&1 \
		|| { tail -n 20 $(FLAT_BUILD)/logs/flat_$(1).log; exit 1; }
endef

$(foreach mode,$(TOP_MODES),$(eval $(call top_flat_mode,$(mode))))
