# ECO of the released top, included by the Makefile: make eco, or eco-src|eco-synth|eco-gds|
# eco-picture|eco-handoff|eco-flat|eco-checks|eco-route-check
#
# The released top's RTL, bench and scripts stay as they are, so make top rebuilds its database
# (build/lbt_top/6_final.odb). The patches in eco/ are applied to a copy of rtl/ and tb/ under
# build/lbt_top_eco/src, which the ECO's sign-off reads and synthesis maps for the equivalence
# check. The layout change itself is the scripted stage flow/scripts/eco_stream_announce.tcl on
# the released database.

ECO := lbt_top_eco
ECO_BUILD := build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_START := $(TOP_BUILD)/6_final
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SETTINGS := flow/settings/$(ECO).tcl
ECO_BASE := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.f))
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv $(ECO_SRC)/rtl/top/*.sv))
ECO_TIMED = /usr/bin/time -a -o $(ECO_BUILD)/logs/times.txt -f "$(1) %e s %M kB"

.PHONY: eco eco-src eco-synth eco-gds eco-picture eco-handoff eco-flat eco-checks eco-route-check

eco: $(ECO_SRC)/patched.txt $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/7_eco.odb eco-route-check eco-gds eco-picture
eco-src: $(ECO_SRC)/patched.txt
eco-synth: $(ECO_BUILD)/1_synth.v
eco-gds: $(ECO_BUILD)/7_eco.gds
eco-picture: $(ECO_BUILD)/reports/7_eco.png

# Patched copy of the RTL and bench
$(ECO_BUILD)/src.stamp: FORCE
	@mkdir -p $(ECO_BUILD)
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_BASE)

$(ECO_SRC)/patched.txt: $(ECO_BUILD)/src.stamp
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	for patch in $(ECO_PATCHES); do echo $$patch; done > $@

# Synthesis of the patched top, the reference of the ECO's equivalence checks
$(ECO_BUILD)/1_synth.stamp: FORCE | $(KIT) $(ECO_SRC)/patched.txt
	@$(STAMP) $@ --text "$(SYNTH)" --text "$(SYNTH_VERSION)" $(SYNTH_SCRIPT) $(TOP_SETTINGS) $(TOP_SDC) $(KIT) \
		$(TOP_VIEWS) $(ECO_SRC)/patched.txt $(ECO_RTL_FILES)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.stamp
	@mkdir -p $(ECO_BUILD)/logs
	$(call ECO_TIMED,synth) $(SYNTH) $(TOP) $(ECO_BUILD) $(ECO_RTL_FILES) > $(ECO_BUILD)/logs/1_synth.log 2>&1 \
		|| { tail -n 40 $(ECO_BUILD)/logs/1_synth.log; exit 1; }
	@grep "^synth:" $(ECO_BUILD)/logs/1_synth.log

# The ECO stage on the released top's final database
ECO_STAGE_SCRIPTS := flow/scripts/eco_stream_announce.tcl flow/scripts/top_views.tcl flow/scripts/top_report.tcl \
	flow/scripts/top_route_guards.tcl $(STAGE_FIGURES)

$(ECO_BUILD)/7_eco.stamp: FORCE | $(ECO_START).odb
	@mkdir -p $(ECO_BUILD)
	@$(STAMP) $@ --text "$(PNR)" --text "$(PNR_VERSION)" $(ECO_STAGE_SCRIPTS) $(SESSION) $(TOP_SETTINGS) $(ECO_SETTINGS) \
		$(TOP_SDC) $(KIT) $(TOP_VIEWS) $(ECO_START).odb

$(ECO_BUILD)/7_eco.odb: $(ECO_BUILD)/7_eco.stamp
	@mkdir -p $(ECO_BUILD)/logs
	LEVEL=$(ECO) FLOW_IN=$(ECO_START).odb FLOW_OUT=$(ECO_BUILD)/7_eco $(call ECO_TIMED,7_eco) $(PNR) \
		flow/scripts/eco_stream_announce.tcl > $(ECO_BUILD)/logs/7_eco.log 2>&1 \
		|| { tail -n 40 $(ECO_BUILD)/logs/7_eco.log; exit 1; }
	@grep "^eco:" $(ECO_BUILD)/logs/7_eco.log

$(ECO_BUILD)/7_eco.def $(ECO_BUILD)/7_eco.v $(ECO_BUILD)/7_eco.spef: $(ECO_BUILD)/7_eco.odb ;

# GDS, with the partition's GDS, as for the released top
$(ECO_BUILD)/7_eco.gds.stamp: FORCE | $(ECO_BUILD)/7_eco.odb
	@$(STAMP) $@ --text "$(TOP_KLAYOUT_VERSION)" --text "$(TOP_BLACK_BOXES)" scripts/merge_top_gds.py $(KIT) \
		$(TOP_VIEWS) $(PARTITION_GDS) $(ECO_BUILD)/7_eco.def

$(ECO_BUILD)/7_eco.gds: $(ECO_BUILD)/7_eco.gds.stamp
	$(call ECO_TIMED,gds) $(PYTHON) scripts/merge_top_gds.py --def $(ECO_BUILD)/7_eco.def --kit $(KIT) --top $(TOP) \
		--block lbt_subband $(PARTITION_ABSTRACT)/lbt_subband.lef $(PARTITION_GDS) --black-box '$(TOP_BLACK_BOXES)' \
		--out $@ > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/gds.log; exit 1; }

# Layer plan of the routed top after the ECO
eco-route-check: $(ECO_BUILD)/7_eco.odb
	$(PYTHON) scripts/check_top_routing.py --def $(ECO_BUILD)/7_eco.def --lef $(PARTITION_ABSTRACT)/lbt_subband.lef

# Picture of the top after the ECO, with its signal and clock wires
$(ECO_BUILD)/reports/7_eco.stamp: FORCE | $(ECO_BUILD)/7_eco.odb
	@$(STAMP) $@ --text "$(VIEWER_VERSION)" flow/scripts/top_picture.tcl $(TOP_SETTINGS) $(KIT) $(TOP_VIEWS) \
		$(ECO_BUILD)/7_eco.def

$(ECO_BUILD)/reports/7_eco.png: $(ECO_BUILD)/reports/7_eco.stamp
	PICTURE_DEF=$(ECO_BUILD)/7_eco.def PICTURE_PNG=$@ PICTURE_ROUTES=1 PICTURE_WIDTH=1024 $(VIEWER) \
		flow/scripts/top_picture.tcl > $(ECO_BUILD)/logs/picture.log 2>&1 \
		|| { tail -n 20 $(ECO_BUILD)/logs/picture.log; exit 1; }

# Hand-off views of the top after the ECO. Its constraints are the released top's, so the SDC
# views of make top-handoff stand for it too.
ECO_HANDOFF := $(ECO_BUILD)/handoff
ECO_HANDOFF_VIEWS := $(addprefix $(ECO_HANDOFF)/$(TOP),.gds .def .v $(foreach corner,$(TOP_CORNERS),_$(corner).spef))

eco-handoff: $(ECO_HANDOFF_VIEWS)

$(ECO_HANDOFF)/$(TOP).gds: $(ECO_BUILD)/7_eco.gds
	@mkdir -p $(ECO_HANDOFF)
	cp $< $@

$(ECO_HANDOFF)/$(TOP).def: $(ECO_BUILD)/7_eco.def
	@mkdir -p $(ECO_HANDOFF)
	cp $< $@

$(ECO_HANDOFF)/$(TOP).v: $(ECO_BUILD)/7_eco.v
	@mkdir -p $(ECO_HANDOFF)
	cp $< $@

$(ECO_HANDOFF)/$(TOP)_%.spef: $(ECO_BUILD)/7_eco.spef
	@mkdir -p $(ECO_HANDOFF)
	cp $< $@

# Equivalence with the patched RTL, scan shift through every chain and four-state reset, as for
# the released top
eco-checks: $(ECO_BUILD)/7_eco.odb $(ECO_BUILD)/1_synth.v
	$(MAKE) --no-print-directory LEVEL=$(TOP) checks CHECK_NETLIST=build/checks/$(ECO)/7_eco.v \
		CHECKS=build/checks/$(ECO) EQ_STAGES=$(ECO_BUILD)/stages SCAN_CHAINS=$(TOP_BUILD)/scan_chains.txt \
		PARTITION_STAGE=9_final CHECK_RTL_$(TOP)="$(ECO_RTL_FILES) rtl/partition/lbt_subband.sv" \
		ALL_RTL="$(sort $(ECO_RTL_FILES) $(wildcard rtl/partition/*.sv))"

# Flat timing of the top after the ECO with the partitions' own netlists and parasitics, and its gate
eco-flat: $(ECO_BUILD)/7_eco.odb
	$(MAKE) --no-print-directory top-flat FLAT_TOP_STAGE=$(ECO_BUILD)/7_eco
