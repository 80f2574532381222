# Proofs by invariant of the partition's snapshot control (make invariant-snapshot)

# This file may be included ahead of the Makefile's help, so it must not set the default goal.
INVARIANT_SNAPSHOT_DEFAULT_GOAL := $(.DEFAULT_GOAL)

INVARIANT_SNAPSHOT_WORK := build/invariant-snapshot
INVARIANT_SNAPSHOT_SBY := proofs/invariant_snapshot.sby
INVARIANT_SNAPSHOT_PROVE := same_reset start_idle snap_reset_held after_reset fresh_idle snap_miter cover
INVARIANT_SNAPSHOT_FAIL := same_reset_fail start_idle_fail snap_reset_held_fail after_reset_fail \
	fresh_idle_fail snap_miter_fail snap_miter_scan_fail cone_fail cover_fail
INVARIANT_SNAPSHOT_SCAN_PICK := scan_pick_free scan_pick_short

# One task of the .sby file, one engine process at a time. The verdict line goes to
# $(INVARIANT_SNAPSHOT_WORK)/TASK.verdict: proved, covered, failed at step N, cone check failed,
# or no answer. A bounded search that finds no trace is no answer.
define invariant_snapshot_run
	mkdir -p $(INVARIANT_SNAPSHOT_WORK); \
	/usr/bin/time -f "%e" -o $(INVARIANT_SNAPSHOT_WORK)/$(1).time \
		sby -f -j 1 -d $(INVARIANT_SNAPSHOT_WORK)/$(1) $(INVARIANT_SNAPSHOT_SBY) $(1) \
		> $(INVARIANT_SNAPSHOT_WORK)/$(1).log 2>&1; \
	seconds=$$(tail -n 1 $(INVARIANT_SNAPSHOT_WORK)/$(1).time); \
	status=$$(cut -d ' ' -f 1 $(INVARIANT_SNAPSHOT_WORK)/$(1)/status 2>/dev/null || echo MISSING); \
	step=$$(sed -n 's/.*failed assertion .* step \([0-9]*\)$$/\1/p' $(INVARIANT_SNAPSHOT_WORK)/$(1).log | head -n 1); \
	if [ -z "$$step" ] && grep -q "summary: *failed assertion" $(INVARIANT_SNAPSHOT_WORK)/$(1).log; then step=0; fi; \
	if grep -q "^mode cover" $(INVARIANT_SNAPSHOT_WORK)/$(1)/config.sby 2>/dev/null; then \
		case "$$status" in PASS) verdict="covered" ;; *) verdict="not covered ($$status)" ;; esac; \
	elif grep -q "^mode bmc" $(INVARIANT_SNAPSHOT_WORK)/$(1)/config.sby 2>/dev/null; then \
		case "$$status" in \
			FAIL) verdict="failed at step $$step" ;; \
			PASS) verdict="no answer (no trace within the depth)" ;; \
			*) verdict="no answer ($$status)" ;; \
		esac; \
	else case "$$status" in \
		PASS) verdict="proved" ;; \
		FAIL) if [ -n "$$step" ]; then verdict="failed at step $$step"; \
			else verdict="no answer (FAIL without a failed assertion)"; fi ;; \
		ERROR) if grep -q "Assertion failed: selection is not empty" $(INVARIANT_SNAPSHOT_WORK)/$(1).log; then \
			verdict="cone check failed"; else verdict="no answer (ERROR)"; fi ;; \
		*) verdict="no answer ($$status)" ;; \
	esac; fi; \
	echo "$(1): $$verdict, $$seconds s" | tee $(INVARIANT_SNAPSHOT_WORK)/$(1).verdict
endef

.PHONY: invariant-snapshot invariant-snapshot-fail invariant-snapshot-scan-pick

# Every property proved and every witness reached, or the target fails
invariant-snapshot:
	@failed=0; \
	for name in $(INVARIANT_SNAPSHOT_PROVE); do \
		$(call invariant_snapshot_run,$$name); \
		case "$$verdict" in proved|covered) ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed

# The same script on bad inputs, where every check must find its trace
invariant-snapshot-fail:
	@mkdir -p $(INVARIANT_SNAPSHOT_WORK)/bad
	sed -e 's/MIN_WINDOW = 32/MIN_WINDOW = 2/' -e 's/GUARD_CYCLES = 32/GUARD_CYCLES = 1/' \
		rtl/top/lbt_slot_ctrl.sv > $(INVARIANT_SNAPSHOT_WORK)/bad/lbt_slot_ctrl.sv
	sed -e "s/empty       <= 1'b1;/empty       <= 1'b0;/" \
		rtl/partition/lbt_cov_array.sv > $(INVARIANT_SNAPSHOT_WORK)/bad/lbt_cov_array.sv
	sed -e "/group   <= '0;/d" rtl/partition/lbt_snapshot.sv > $(INVARIANT_SNAPSHOT_WORK)/bad/lbt_snapshot.sv
	cp rtl/partition/lbt_subband.sv $(INVARIANT_SNAPSHOT_WORK)/bad/lbt_subband.sv
	patch -s $(INVARIANT_SNAPSHOT_WORK)/bad/lbt_subband.sv proofs/mutants/snap_stuck_at_0.patch

# Each bad copy must differ from the RTL, or the bad input is the design itself.
	@for name in top/lbt_slot_ctrl partition/lbt_cov_array partition/lbt_snapshot partition/lbt_subband; do \
		if cmp -s rtl/$$name.sv $(INVARIANT_SNAPSHOT_WORK)/bad/$$(basename $$name).sv; then \
			echo "$$name: bad copy equals the RTL"; exit 1; \
		fi; \
	done
	@failed=0; \
	for name in $(INVARIANT_SNAPSHOT_FAIL); do \
		$(call invariant_snapshot_run,$$name); \
		case "$$name:$$verdict" in cone_fail:"cone check failed") ;; cone_fail:*) failed=1 ;; \
			cover_fail:"not covered"*) ;; cover_fail:*) failed=1 ;; \
			*:"failed at step"*) ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed

# Both buffers full in the slot controller: a trace, or a proof that none exists
invariant-snapshot-scan-pick:
	@failed=0; \
	for name in $(INVARIANT_SNAPSHOT_SCAN_PICK); do \
		$(call invariant_snapshot_run,$$name); \
		case "$$verdict" in proved|"failed at step"*) ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed

.DEFAULT_GOAL := $(INVARIANT_SNAPSHOT_DEFAULT_GOAL)
