# Purlin-LBT implementation flow

LEVEL ?= lbt_subband
BUILD := build/$(LEVEL)
PYTHON ?= python3
KIT := build/kit/kit.tcl
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_TEXT := $(addprefix $(HANDOFF)/$(LEVEL),.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)))
HANDOFF_VIEWS := $(HANDOFF_TEXT) $(addprefix $(HANDOFF)/$(LEVEL),.gds .def .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef))
HANDOFF_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(BUILD)/reports/handoff_$(mode).txt)

include tools/tools.mk
include proofs/invariant_command.mk
include proofs/invariant_snapshot.mk
include flow/settings/$(LEVEL).mk

RTL_FILES := $(sort $(foreach dir,$(RTL_DIRS),$(wildcard $(dir)/*.sv)))
SETTINGS := flow/settings/$(LEVEL).tcl
SDC := constraints/$(LEVEL).sdc /opt/signoff/sdc.tcl
SESSION := flow/scripts/open.tcl flow/scripts/checkpoint.tcl
# Figures that the flow's gate reads, written by the global-route and final stages
STAGE_FIGURES := flow/scripts/stage_figures.tcl tools/hooks/wiring_check.tcl
# Each checkpoint has a stamp beside it with the hash of all that its stage reads. The stamp is
# rewritten only when that hash changes, so a stage is redone on new content, whatever the dates.
STAMP = $(PYTHON) flow/setup/stamp.py
TIMED = /usr/bin/time -a -o $(BUILD)/logs/times.txt -f "$(1) %e s %M kB"

.DELETE_ON_ERROR:
.PHONY: help setup synth floorplan scan pdn place cts grt route final gds picture abstract handoff check early clean FORCE

help:
	@echo "make setup                     technology kit under build/kit"
	@echo "make synth|floorplan|scan|pdn|place [LEVEL=$(LEVEL)]"
	@echo "make cts|grt|route|final       clock tree, global route, detailed route, fill and checks"
	@echo "make gds                       GDS of the final layout"
	@echo "make picture                   layout pictures of the placed and the routed level"
	@echo "make macro-picture|congestion-picture  document pictures of the partition under doc/images"
	@echo "make abstract                  LEF and timing views of the routed level"
	@echo "make handoff                   GDS, DEF, LEF, Liberty, netlist, SPEF and SDC under $(BUILD)/handoff"
	@echo "make handoff-update            the text views of make handoff, copied to handoff/ for commit"
	@echo "make check                     floorplan and scan targets on the placed DEF"
	@echo "make early                     sign-off constraints and taps on the placed DEF"
	@echo "make vt-check                  SLVT share of both final netlists and of the die"
	@echo "make eco                       the top's ECO on its released database (eco-handoff, eco-checks, eco-flat)"
	@echo "make proofs                    equivalence proofs of the mutant survivors (not in CI, long)"
	@echo "make invariant-command[-fail]  invariant proofs of the command path survivors, and their bad inputs"
	@echo "make invariant-snapshot[-fail] invariant proofs of the snapshot survivors, and their bad inputs"
	@echo "make invariant-snapshot-scan-pick  search for both snapshot buffers full (the scan_pick branch)"

setup: $(KIT)
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb
grt: $(BUILD)/7_grt.odb
route: $(BUILD)/8_route.odb
final: $(BUILD)/9_final.odb
gds: $(BUILD)/9_final.gds
picture: $(BUILD)/reports/5_place.png $(BUILD)/reports/9_final.png
abstract: $(foreach corner,SS TT FF,$(BUILD)/abstract/$(LEVEL)_$(corner).lib)
handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)

# Technology kit
KIT_SOURCES := $(foreach name,fakeram_256x64 fakeram7_256x32,\
	$(FLOW_HOME)/platforms/asap7/lef/$(name).lef $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)

build/kit.stamp: FORCE
	@$(STAMP) $@ --text "FLOW_HOME=$(FLOW_HOME)" flow/setup/kit.py $(KIT_SOURCES)

$(KIT): build/kit.stamp
	$(PYTHON) flow/setup/kit.py --out build/kit

# The top's stages are in flow/top.mk, so the stage rules below stand for the partition alone.
ifneq ($(LEVEL),lbt_top)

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
REPAIR_SCRIPTS := flow/scripts/post_cts.tcl flow/scripts/timing_report.tcl $(wildcard tools/hooks/*.tcl)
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
$(eval $(call stage,6_cts,$(BUILD)/5_place.odb,clock_tree,$(REPAIR_SCRIPTS)))
$(eval $(call stage,7_grt,$(BUILD)/6_cts.odb,global_route,$(REPAIR_SCRIPTS) $(STAGE_FIGURES)))
$(eval $(call stage,8_route,$(BUILD)/7_grt.odb,detail_route,$(REPAIR_SCRIPTS)))
$(eval $(call stage,9_final,$(BUILD)/8_route.odb,final,$(REPAIR_SCRIPTS) $(STAGE_FIGURES)))

# Side files of the final stage
$(BUILD)/9_final.def $(BUILD)/9_final.spef: $(BUILD)/9_final.odb ;

# GDS of the final layout. The SRAM macros have no layout in the kit and stay black boxes.
KLAYOUT_VERSION = $(shell $(PYTHON) -c "import klayout; print(klayout.__version__)")
BLACK_BOXES := fakeram.*

$(BUILD)/9_final.gds.stamp: FORCE | $(BUILD)/9_final.odb
	@$(STAMP) $@ --text "$(KLAYOUT_VERSION)" --text "$(BLACK_BOXES)" flow/scripts/gds_merge.py $(KIT) $(BUILD)/9_final.def

$(BUILD)/9_final.gds: $(BUILD)/9_final.gds.stamp
	$(call TIMED,gds) $(PYTHON) flow/scripts/gds_merge.py --def $(BUILD)/9_final.def --kit $(KIT) \
		--black-box '$(BLACK_BOXES)' --top $(LEVEL) --out $@ > $(BUILD)/logs/gds.log 2>&1 \
		|| { tail -n 20 $(BUILD)/logs/gds.log; exit 1; }

# Pictures: the placed level, and the routed one with its signal wires
$(BUILD)/reports/5_place.stamp: FORCE | $(BUILD)/5_place.odb
	@$(STAMP) $@ --text "$(VIEWER_VERSION)" flow/scripts/picture.tcl $(BUILD)/5_place.def

$(BUILD)/reports/5_place.png: $(BUILD)/reports/5_place.stamp
	PICTURE_DEF=$(BUILD)/5_place.def PICTURE_PNG=$@ $(VIEWER) flow/scripts/picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
		|| { tail -n 20 $(BUILD)/logs/picture.log; exit 1; }

$(BUILD)/reports/9_final.stamp: FORCE | $(BUILD)/9_final.odb
	@$(STAMP) $@ --text "$(VIEWER_VERSION)" flow/scripts/picture.tcl $(BUILD)/9_final.def

$(BUILD)/reports/9_final.png: $(BUILD)/reports/9_final.stamp
	PICTURE_DEF=$(BUILD)/9_final.def PICTURE_PNG=$@ PICTURE_ROUTES=1 PICTURE_WIDTH=512 $(VIEWER) flow/scripts/picture.tcl \
		> $(BUILD)/logs/picture_final.log 2>&1 || { tail -n 20 $(BUILD)/logs/picture_final.log; exit 1; }

# Abstract of the final layout, one session for each corner; the slow one also writes the LEF
ABSTRACT_INPUTS := $(BUILD)/9_final.odb $(BUILD)/9_final.spef

define view
$(BUILD)/abstract/$(LEVEL)_$(1).stamp: FORCE | $(ABSTRACT_INPUTS)
	@$$(STAMP) $$@ --text "$$(PNR)" --text "$$(PNR_VERSION)" flow/scripts/abstract.tcl $$(SESSION) $$(SETTINGS) $$(SDC) $$(KIT) $(ABSTRACT_INPUTS)

$(BUILD)/abstract/$(LEVEL)_$(1).lib: $(BUILD)/abstract/$(LEVEL)_$(1).stamp
	LEVEL=$(LEVEL) FLOW_IN=$(BUILD)/9_final.odb FLOW_SPEF=$(BUILD)/9_final.spef FLOW_CORNER=$(1) $$(call TIMED,abstract_$(1)) \
		$$(PNR) flow/scripts/abstract.tcl > $(BUILD)/logs/abstract_$(1).log 2>&1 || { tail -n 40 $(BUILD)/logs/abstract_$(1).log; exit 1; }
endef

$(foreach corner,SS TT FF,$(eval $(call view,$(corner))))
$(BUILD)/abstract/$(LEVEL).lef: $(BUILD)/abstract/$(LEVEL)_SS.lib ;

# Hand-off views of the final layout. ASAP7 has one set of extraction rules, so the SPEF of
# every corner holds the same parasitics. The text views carry a header and are committed under
# handoff/ by make handoff-update; sign-off compares them with the ones built here.
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_TARGET := make LEVEL=$(LEVEL) handoff
HANDOFF_HEADER = $(PYTHON) scripts/handoff_views.py header $(addprefix --drop ,$(WRITER_HEADER_KEYS)) --level $(LEVEL) --target "$(HANDOFF_TARGET)"

$(HANDOFF)/$(LEVEL).gds: $(BUILD)/9_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(LEVEL).def: $(BUILD)/9_final.def
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(LEVEL)_%.spef: $(BUILD)/9_final.spef
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(LEVEL).lef: $(BUILD)/abstract/$(LEVEL).lef scripts/handoff_views.py
	@mkdir -p $(HANDOFF)
	$(HANDOFF_HEADER) --origin flow/scripts/abstract.tcl --out $@ $<

$(HANDOFF)/$(LEVEL)_%.lib: $(BUILD)/abstract/$(LEVEL)_%.lib scripts/handoff_views.py
	@mkdir -p $(HANDOFF)
	$(HANDOFF_HEADER) --origin flow/scripts/abstract.tcl --corner $* --out $@ $<

# Constraints of each mode and corner, written from the sign-off SDC on the final layout, and the
# slack under each SDC in sessions of their own. The functional session at SS writes the netlist.
define handoff_sdc
$(HANDOFF_WORK)/$(1)_$(2).stamp: FORCE | $(ABSTRACT_INPUTS)
	@mkdir -p $(HANDOFF_WORK)
	@$$(STAMP) $$@ --text "$$(PNR)" --text "$$(PNR_VERSION)" flow/scripts/handoff.tcl $$(SESSION) $$(SETTINGS) $$(SDC) $$(KIT) $(ABSTRACT_INPUTS)

$(HANDOFF_WORK)/$(LEVEL)_$(1)_$(2).sdc $(HANDOFF_WORK)/$(1)_$(2)_signoff.txt $(if $(filter func_SS,$(1)_$(2)),$(HANDOFF)/$(LEVEL).v) &: \
		$(HANDOFF_WORK)/$(1)_$(2).stamp
	@mkdir -p $(HANDOFF)
	LEVEL=$(LEVEL) FLOW_IN=$(BUILD)/9_final.odb FLOW_SPEF=$(BUILD)/9_final.spef SIGNOFF_MODE=$(1) FLOW_CORNER=$(2) \
		HANDOFF_SDC=constraints/$(LEVEL).sdc HANDOFF_WRITE=$(HANDOFF_WORK)/$(LEVEL)_$(1)_$(2).sdc \
		HANDOFF_SLACK=$(HANDOFF_WORK)/$(1)_$(2)_signoff.txt $(if $(filter func_SS,$(1)_$(2)),HANDOFF_NETLIST=$(HANDOFF)/$(LEVEL).v) \
		$$(call TIMED,handoff_$(1)_$(2)) $$(PNR) flow/scripts/handoff.tcl > $(BUILD)/logs/handoff_$(1)_$(2).log 2>&1 \
		|| { tail -n 40 $(BUILD)/logs/handoff_$(1)_$(2).log; exit 1; }

$(HANDOFF)/$(LEVEL)_$(1)_$(2).sdc: $(HANDOFF_WORK)/$(LEVEL)_$(1)_$(2).sdc scripts/handoff_views.py
	$$(HANDOFF_HEADER) --origin "constraints/$(LEVEL).sdc by flow/scripts/handoff.tcl" --mode $(1) --corner $(2) --out $$@ $$<

$(HANDOFF_WORK)/$(1)_$(2)_handoff.txt: $(HANDOFF)/$(LEVEL)_$(1)_$(2).sdc $(HANDOFF_WORK)/$(1)_$(2).stamp
	LEVEL=$(LEVEL) FLOW_IN=$(BUILD)/9_final.odb FLOW_SPEF=$(BUILD)/9_final.spef SIGNOFF_MODE=$(1) FLOW_CORNER=$(2) \
		HANDOFF_SDC=$$< HANDOFF_SLACK=$$@ $$(call TIMED,handoff_check_$(1)_$(2)) $$(PNR) flow/scripts/handoff.tcl \
		> $(BUILD)/logs/handoff_check_$(1)_$(2).log 2>&1 || { tail -n 40 $(BUILD)/logs/handoff_check_$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

define handoff_check
$(BUILD)/reports/handoff_$(1).txt: scripts/handoff_views.py \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)_$(corner)_signoff.txt $(HANDOFF_WORK)/$(1)_$(corner)_handoff.txt)
	@mkdir -p $(BUILD)/reports
	$(PYTHON) scripts/handoff_views.py compare --out $$@ \
		--signoff $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)_$(corner)_signoff.txt) \
		--handoff $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)_$(corner)_handoff.txt)
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_check,$(mode))))

# Committed copies of the text views
.PHONY: handoff-update
handoff-update: handoff
	@mkdir -p handoff
	cp $(HANDOFF_TEXT) handoff/

endif

# Picture of the routed partition for the run records, committed with this rule as its generator
.PHONY: doc-picture
doc-picture: $(BUILD)/9_final.odb
	PICTURE_DEF=$(BUILD)/9_final.def PICTURE_PNG=doc/images/$(LEVEL)_routed.png PICTURE_ROUTES=1 PICTURE_WIDTH=400 \
		$(VIEWER) flow/scripts/picture.tcl > $(BUILD)/logs/picture_doc.log 2>&1 \
		|| { tail -n 20 $(BUILD)/logs/picture_doc.log; exit 1; }

# Pictures of the partition for the documents, committed with these rules as their generators. The
# viewer's images are cut to a palette to keep them small.
.PHONY: macro-picture congestion-picture
macro-picture: $(BUILD)/9_final.odb
	PICTURE_DEF=$(BUILD)/9_final.def PICTURE_PNG=doc/images/$(LEVEL)_macros.png PICTURE_WIDTH=1000 \
		$(VIEWER) flow/scripts/macro_picture.tcl > $(BUILD)/logs/picture_macros.log 2>&1 \
		|| { tail -n 20 $(BUILD)/logs/picture_macros.log; exit 1; }
	magick doc/images/$(LEVEL)_macros.png -colors 64 PNG8:doc/images/$(LEVEL)_macros.png

# The global-route DEF keeps no routes, so the picture's script routes it again in the viewer.
congestion-picture: $(BUILD)/7_grt.odb
	LEVEL=$(LEVEL) PICTURE_DEF=$(BUILD)/7_grt.def PICTURE_PNG=doc/images/$(LEVEL)_congestion.png PICTURE_WIDTH=1000 \
		$(VIEWER) flow/scripts/congestion_picture.tcl > $(BUILD)/logs/picture_congestion.log 2>&1 \
		|| { tail -n 20 $(BUILD)/logs/picture_congestion.log; exit 1; }
	magick doc/images/$(LEVEL)_congestion.png -colors 128 PNG8:doc/images/$(LEVEL)_congestion.png

# Checks on the placed level
check: $(BUILD)/5_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --def $(BUILD)/5_place.def \
		--start-def $(BUILD)/3_scan.def --kit build/kit

early: $(BUILD)/5_place.odb
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $(BUILD)/5_place.def

clean:
	rm -rf $(BUILD)

FORCE:

# Top level stages
include flow/top.mk

# ECO of the released top
include flow/eco.mk

# Checks beside sign-off: equivalence, scan shift, four-state reset
include tools/checks.mk

# Project targets: the landing checks, and the full sign-off from a clean checkout
.PHONY: ci signoff
ci:
	bash scripts/ci.sh

signoff:
	bash scripts/signoff_all.sh

# SLVT share of the final netlists, per level and over the die. The netlists are read as they
# stand and never made from here, so that this target cannot start a build.
VT_PARTITION_NETLIST ?= build/lbt_subband/9_final.v
VT_TOP_NETLIST ?= build/lbt_top/6_final.v

.PHONY: vt-check
vt-check:
	$(PYTHON) scripts/check_vt.py --partition $(VT_PARTITION_NETLIST) --top $(VT_TOP_NETLIST) --kit build/kit
