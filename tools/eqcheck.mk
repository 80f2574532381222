# Equivalence of a level's netlist with its RTL, by gatesyn's reference and eqcheck

EQ_WORK := $(CHECKS)/eqcheck
EQ_BUDGET ?= 540
EQ_MEMORY ?= 4
EQ_STAGES := $(BUILD)/stages

# Every flavour is read, since layout repairs may pick any that is not barred.
EQ_LIBS = $(shell sed -n 's/^KIT_LIBS_SS_[A-Z]* := //p; s/^KIT_MACRO_LIBS := //p' build/kit/kit.mk)

.PHONY: eqcheck

eqcheck: $(CHECK_NETLIST) tools/eqcheck_job.yaml.in | $(KIT)
	@test -n "$(strip $(EQ_LIBS))" || { echo "eqcheck: no libraries in build/kit/kit.mk"; exit 1; }
	@test -d $(EQ_STAGES) || { echo "eqcheck: no synthesis stages in $(EQ_STAGES)"; exit 1; }
	rm -rf $(EQ_WORK)
	mkdir -p $(EQ_WORK)/in/stages

# Reference, with the scan outputs taken off
	gatesyn ref --top $(LEVEL) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --blackbox ,$(CHECK_BOXES)) \
		--remove-port scan_out --findings $(EQ_WORK)/in/ref.findings -o $(EQ_WORK)/in/ref.v $(CHECK_RTL) \
		> $(EQ_WORK)/ref.log 2>&1 || { tail -n 20 $(EQ_WORK)/ref.log; exit 1; }
	$(PYTHON) scripts/remove_ports.py $(CHECK_NETLIST) $(EQ_WORK)/in/net.v --module $(LEVEL) --port scan_out

# Synthesis stages as hints. They name the partitions, so each gets the boxes' ports.
	for file in $(EQ_STAGES)/*; do \
		case $$file in \
			*.v) cat $$file $(EQ_WORK)/in/ref.v.boxes > $(EQ_WORK)/in/stages/$$(basename $$file) ;; \
			*) cp $$file $(EQ_WORK)/in/stages/ ;; \
		esac; \
	done

	sed -e 's|@TOP@|$(LEVEL)|' -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
		-e 's|@THREADS@|$(CHECK_THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET)|' -e 's|@MEMORY@|$(EQ_MEMORY)|' \
		tools/eqcheck_job.yaml.in > $(EQ_WORK)/job.yaml

# eqcheck refuses paths through a symbolic link, and build/ may be one.
	cd $$(realpath $(EQ_WORK)) && /usr/bin/time -f "eqcheck: %e s %M kB" -o time.txt eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; cat time.txt; grep "Verdict:" run.log || tail -n 20 run.log; \
		if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved"; exit 1; fi; \
		grep -q "Verdict: EQUIVALENT (exit 0)" run.log || { echo "eqcheck: no pass line"; exit 1; }
