# Invariant proofs of the two command path survivors (make invariant-command, make invariant-command-fail)

# The Makefile may include this ahead of its help, so the default goal is kept as it was.
INVARIANT_COMMAND_DEFAULT_GOAL := $(.DEFAULT_GOAL)

INVARIANT_COMMAND_WORK := build/invariant_command
INVARIANT_COMMAND_BUDGET ?= 3600

# Context and task of each run, as context:task
INVARIANT_COMMAND_PROOFS := reset:reset partition:read_data partition:cmd_data partition:energy \
	top:read_data top:cmd_data
INVARIANT_COMMAND_FAILS := reset:reset_fail partition:read_data_short partition:cmd_data_short \
	partition:reach_take partition:reach_read partition:reach_energy top:read_data_short top:cmd_data_short \
	top:reach_take top:reach_read top:beam_free

INVARIANT_COMMAND_RUNS := $(subst :,-,$(INVARIANT_COMMAND_PROOFS) $(INVARIANT_COMMAND_FAILS))

.PHONY: invariant-command invariant-command-fail $(addprefix invariant-command-run-,$(INVARIANT_COMMAND_RUNS))

# One run: SymbiYosys with PDR, one solver thread. The verdict line says proved, failed at
# step N or no answer, so that a time-out or a broken model never reads as a result.
$(addprefix invariant-command-run-,$(INVARIANT_COMMAND_RUNS)): invariant-command-run-%:
	@mkdir -p $(INVARIANT_COMMAND_WORK)
	@context=$(word 1,$(subst -, ,$*)); task=$(word 2,$(subst -, ,$*)); \
	name=$${context}_$${task}; log=$(INVARIANT_COMMAND_WORK)/$$name.log; \
	rm -f $(INVARIANT_COMMAND_WORK)/$$name.verdict; start=$$(date +%s); \
	timeout $(INVARIANT_COMMAND_BUDGET) sby -f -d $(INVARIANT_COMMAND_WORK)/$$name \
		proofs/invariant_command_$$context.sby $$task > $$log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	step=$$(sed -n 's/.*summary: *failed assertion .* step \([0-9]*\)$$/\1/p' $$log | head -n 1); \
	if grep -q "DONE (PASS" $$log; then verdict="proved"; \
	elif grep -q "DONE (FAIL, rc=0)" $$log && [ -n "$$step" ]; then verdict="failed at step $$step, as expected"; \
	elif grep -q "DONE (FAIL" $$log && [ -n "$$step" ]; then verdict="failed at step $$step"; \
	else verdict="no answer (exit $$status)"; fi; \
	echo "$$context $$task: $$verdict in $$seconds s" | tee $(INVARIANT_COMMAND_WORK)/$$name.verdict

# Every property proved, or the target fails
invariant-command: $(addprefix invariant-command-run-,$(subst :,-,$(INVARIANT_COMMAND_PROOFS)))
	@failed=0; \
	for run in $(subst :,_,$(INVARIANT_COMMAND_PROOFS)); do \
		verdict=$$(cat $(INVARIANT_COMMAND_WORK)/$$run.verdict 2>/dev/null || echo "$$run: no verdict"); \
		echo "$$verdict"; \
		case "$$verdict" in *": proved in "*) ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed

# Every bad input and every reachability check ends with its trace, or the target fails
invariant-command-fail: $(addprefix invariant-command-run-,$(subst :,-,$(INVARIANT_COMMAND_FAILS)))
	@failed=0; \
	for run in $(subst :,_,$(INVARIANT_COMMAND_FAILS)); do \
		verdict=$$(cat $(INVARIANT_COMMAND_WORK)/$$run.verdict 2>/dev/null || echo "$$run: no verdict"); \
		echo "$$verdict"; \
		case "$$verdict" in *"as expected"*) ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed

.DEFAULT_GOAL := $(INVARIANT_COMMAND_DEFAULT_GOAL)
