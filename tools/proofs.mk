# Equivalence proofs of the mutant survivors, in harnesses of the design's own modules (make proofs)

# This file is included ahead of the Makefile's help, so it must not set the default goal.
PROOF_DEFAULT_GOAL := $(.DEFAULT_GOAL)

PROOF_WORK := build/proofs
PROOF_THREADS ?= 4
PROOF_BUDGET ?= 600
PROOF_MODEL_BUDGET ?= 1800
PROOF_RING_EDGES ?= 4
PROOF_CASES := read_data_every_cycle cmd_data_not_capture snap_no_reset start_while_converting
PROOF_FAIL_CASES := read_data_never snap_stuck_at_0

# Harness of each mutant, its sources beside rtl/common and rtl/partition, and its reset
PROOF_HARNESS_read_data_every_cycle := lbt_proof_command
PROOF_HARNESS_cmd_data_not_capture := lbt_proof_command
PROOF_HARNESS_snap_no_reset := lbt_proof_snapshot
PROOF_HARNESS_start_while_converting := lbt_proof_snapshot
PROOF_HARNESS_read_data_never := lbt_proof_command
PROOF_HARNESS_snap_stuck_at_0 := lbt_proof_snapshot
PROOF_RTL_lbt_proof_command :=
PROOF_RTL_lbt_proof_snapshot := rtl/top/lbt_slot_ctrl.sv rtl/top/lbt_skip_queue.sv
PROOF_RESET_lbt_proof_command := {core_reset_in: 1, ring_rst: 1}
PROOF_RESET_lbt_proof_snapshot := {core_rst_n_2: 0, ring_rst_n_2: 0}
PROOF_BOXES := lbt_proof_ram64 lbt_proof_ram32

PROOF_LIBS = $(shell sed -n 's/^KIT_LIBS_SS_[A-Z]* := //p' build/kit/kit.mk)
PROOF_RVT_LIBS = $(shell sed -n 's/^KIT_LIBS_SS_RVT := //p' build/kit/kit.mk)
PROOF_SOURCES = rtl/common/*.sv rtl/partition/*.sv $(PROOF_RTL_$(1)) proofs/*.sv

# Model check, the stand-in where eqcheck gives no answer: both designs under the ring clock bound
# and the reset lengths, clocks and latches as logic of one global clock, every register from 0,
# the boxes cut to ports so that both designs share their outputs, then ABC's signal
# correspondence and PDR on the miter.
PROOF_MODEL_DESIGN = read_slang $(addprefix --blackboxed-module ,$(PROOF_BOXES)) --top $(1) $(call PROOF_SOURCES,$(1)) ../icg.v; \
	read_verilog -formal proofs/lbt_proof_ring_clock.v proofs/lbt_proof_reset_length.v proofs/$(1)_clocked.v; \
	chparam -set CORE_EDGES $(PROOF_RING_EDGES) lbt_proof_ring_clock; hierarchy -top $(1)_clocked; \
	proc; flatten; memory; opt_clean; expose -evert $(addprefix t:,$(PROOF_BOXES)); \
	clk2fflogic; formalff -anyinit2ff; setundef -init -zero; rename $(1)_clocked $(2); write_rtlil ../$(2).il
PROOF_MITER = read_rtlil gold.il; read_rtlil mut.il; miter -equiv -flatten -make_assert -ignore_gold_x gold mut miter; \
	hierarchy -top miter; flatten; opt_clean; setundef -undriven -anyseq; async2sync; dffunmap; techmap; opt -fast; \
	aigmap; opt_clean; write_aiger -zinit -vmap miter.vim miter.aig
PROOF_ABC = read_aiger miter.aig; fold; strash; print_stats; scorr; dc2; scorr; print_stats; pdr -v; write_cex -a cex.aiw

.PHONY: proofs proofs-fail

# Every proof runs, and the target fails unless each ends equivalent.
proofs: | $(KIT)
	@failed=0; \
	for name in $(PROOF_CASES); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) proof-$$name || failed=1; \
	done; \
	for name in $(PROOF_CASES); do \
		echo "$$name: $$(cat $(PROOF_WORK)/$$name/verdict.txt 2>/dev/null || echo 'no verdict')"; \
	done; \
	exit $$failed

# Mutants that change the outputs, which the same flow has to find
proofs-fail: | $(KIT)
	@failed=0; \
	for name in $(PROOF_FAIL_CASES); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) proof-$$name; \
	done; \
	for name in $(PROOF_FAIL_CASES); do \
		verdict=$$(cat $(PROOF_WORK)/$$name/verdict.txt 2>/dev/null || echo 'no verdict'); \
		echo "$$name: $$verdict"; \
		case "$$verdict" in "not equivalent"*) ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed

# One proof: the mutant copy, the reference of the harness and the mutant's netlist, the eqcheck
# job, and the model check where eqcheck gives no answer. Each run starts afresh and writes its verdict.
define proof
.PHONY: proof-$(1)
proof-$(1): | $(KIT)
	rm -rf $(PROOF_WORK)/$(1)
	mkdir -p $(PROOF_WORK)/$(1)/in $(PROOF_WORK)/$(1)/mut $(PROOF_WORK)/$(1)/model/gold
	cp -r rtl proofs $(PROOF_WORK)/$(1)/mut/
	patch -s -p1 -d $(PROOF_WORK)/$(1)/mut < proofs/mutants/$(1).patch

# Reference of the harness over rtl/, and the netlist of the mutant copy
	gatesyn ref --top $(PROOF_HARNESS_$(1)) $$(addprefix --lib ,$$(PROOF_LIBS)) $(addprefix --blackbox ,$(PROOF_BOXES)) \
		--findings $(PROOF_WORK)/$(1)/in/ref.findings -o $(PROOF_WORK)/$(1)/in/ref.v \
		$(call PROOF_SOURCES,$(PROOF_HARNESS_$(1))) > $(PROOF_WORK)/$(1)/ref.log 2>&1 \
		|| { tail -n 20 $(PROOF_WORK)/$(1)/ref.log; exit 1; }
	cd $(PROOF_WORK)/$(1)/mut && gatesyn --top $(PROOF_HARNESS_$(1)) $$(addprefix --lib ,$$(PROOF_RVT_LIBS)) \
		$(addprefix --blackbox ,$(PROOF_BOXES)) --registers keep --same-polarity --threads $(PROOF_THREADS) \
		--stages ../in/stages -o ../in/net.v $(call PROOF_SOURCES,$(PROOF_HARNESS_$(1))) > ../synth.log 2>&1 \
		|| { tail -n 20 ../synth.log; exit 1; }

	sed -e 's|@TOP@|$(PROOF_HARNESS_$(1))|' -e "s|@LIBS@|$$(foreach lib,$$(PROOF_LIBS),'$$(lib)',)|" -e 's|,\]|]|' \
		-e 's|@RESET@|$(PROOF_RESET_$(PROOF_HARNESS_$(1)))|' -e 's|@THREADS@|$(PROOF_THREADS)|' \
		-e 's|@BUDGET@|$(PROOF_BUDGET)|' tools/proofs_job.yaml.in > $(PROOF_WORK)/$(1)/job.yaml

# eqcheck refuses paths through a symbolic link, and build/ may be one.
	cd $$$$(realpath $(PROOF_WORK)/$(1)) && /usr/bin/time -f "eqcheck: %e s %M kB" -o time.txt eqcheck --config job.yaml \
		> run.log 2>&1; status=$$$$?; cat time.txt; grep "Verdict:" run.log || tail -n 20 run.log; \
		case $$$$status in \
			0) grep -q "Verdict: EQUIVALENT (exit 0)" run.log && echo "equivalent (eqcheck)" > verdict.txt \
				|| echo "no answer (eqcheck exit 0 without its pass line)" > verdict.txt ;; \
			1) echo "not equivalent (eqcheck)" > verdict.txt ;; \
			2) echo "no answer (eqcheck exit 2)" > verdict.txt ;; \
			*) echo "no answer (eqcheck exit $$$$status)" > verdict.txt ;; \
		esac

# Model check, only after eqcheck exit 2
	if grep -q "eqcheck exit 2" $(PROOF_WORK)/$(1)/verdict.txt; then \
		cd $(PROOF_WORK)/$(1)/model \
		&& cp -r $(CURDIR)/rtl $(CURDIR)/proofs gold/ \
		&& cp -r ../mut mut \
		&& $(PYTHON) $(CURDIR)/scripts/cell_models.py --cell ICGx1_ASAP7_75t_R $$(addprefix --liberty ,$$(PROOF_RVT_LIBS)) \
			--out icg.v > cells.log \
		&& (cd gold && yosys -q -l ../gold.log -p "$(call PROOF_MODEL_DESIGN,$(PROOF_HARNESS_$(1)),gold)" > /dev/null 2>&1) \
		&& (cd mut && yosys -q -l ../mut.log -p "$(call PROOF_MODEL_DESIGN,$(PROOF_HARNESS_$(1)),mut)" > /dev/null 2>&1) \
		&& yosys -q -l miter.log -p "$(PROOF_MITER)" > /dev/null 2>&1 \
		|| { echo "no answer (model check not built)" > ../verdict.txt; exit 0; }; \
		/usr/bin/time -f "model check: %e s %M kB" -o time.txt timeout $(PROOF_MODEL_BUDGET) \
			yosys-abc -c "$(PROOF_ABC)" > abc.log 2>&1; status=$$$$?; cat time.txt; \
		grep -m 1 "Property proved\|was asserted in frame" abc.log || tail -n 3 abc.log; \
		if [ $$$$status -eq 0 ] && grep -q "Property proved" abc.log; then \
			echo "equivalent (model check stand-in, after eqcheck exit 2)" > ../verdict.txt; \
		elif [ $$$$status -eq 0 ] && grep -q "was asserted in frame" abc.log; then \
			echo "not equivalent (model check stand-in, after eqcheck exit 2)" > ../verdict.txt; \
		else \
			echo "no answer (eqcheck exit 2, model check exit $$$$status)" > ../verdict.txt; \
		fi; \
	fi
	@grep -q "^equivalent" $(PROOF_WORK)/$(1)/verdict.txt
endef

$(foreach name,$(PROOF_CASES) $(PROOF_FAIL_CASES),$(eval $(call proof,$(name))))

.DEFAULT_GOAL := $(PROOF_DEFAULT_GOAL)
