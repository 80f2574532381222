#!/usr/bin/env bash
# Landing checks: model, the flow at full size through detailed routing at both levels and the
# top's ECO, the sign-off command's function checks (coverage since RTL freeze) and early runs,
# floorplan and routing targets, equivalence, scan shift and four-state simulations, and the
# flow's own gates.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# A step in the background, for the sign-off runs: its verdict line goes to a file that finish
# prints, and its process id to jobs
jobs_started=()
background() {
    local name=$1
    shift
    rm -f "build/ci/$name.verdict"
    (
        local start=$SECONDS
        if "$@" >"build/ci/$name.log" 2>&1; then
            printf 'PASS %-28s %5d s\n' "$name" $((SECONDS - start)) >"build/ci/$name.verdict"
        else
            printf 'FAIL %-28s %5d s   (build/ci/%s.log)\n' "$name" $((SECONDS - start)) "$name" >"build/ci/$name.verdict"
        fi
    ) &
    jobs_started+=("$name:$!")
}

finish() {
    local entry name
    for entry in "${jobs_started[@]}"; do
        name=${entry%%:*}
        wait "${entry##*:}"
        if grep -q '^PASS' "build/ci/$name.verdict" 2>/dev/null; then
            passed=$((passed + 1))
            cat "build/ci/$name.verdict"
        else
            failed=$((failed + 1))
            failures+=("$name")
            cat "build/ci/$name.verdict" 2>/dev/null || printf 'FAIL %-28s no verdict\n' "$name"
            tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
        fi
    done
}

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        printf 'PASS %-28s %5d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf 'FAIL %-28s %5d s   (build/ci/%s.log)\n' "$name" $((SECONDS - start)) "$name"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# Sign-off function checks of the partition and of the top after its ECO (the released top's RTL
# and bench are frozen, and the ECO's patched copy is made first). They read only the RTL and the
# bench, so they run beside the flow. Each takes over an hour, mostly in single-threaded simulator
# builds, and one after the other they took CI past its three hours.
step eco-src make eco-src
for config in lbt_subband lbt_top_eco; do
    background function-$config signoff run signoff/$config.toml --only lock,design,bench,coverage,mutants -j 5 --out build/ci/$config.function
done

# Reference model and case files
step model python3 -m pytest -q model/test_model.py
step cases python3 model/gen_cases.py --check

# Flow at full size; the partition first, since the top reads its abstract and GDS
step flow-lbt_subband make LEVEL=lbt_subband setup gds abstract picture
step flow-lbt_top make top
step flow-lbt_top_eco make eco

# Floorplan, scan and routing targets
step floorplan-lbt_subband make LEVEL=lbt_subband check
step floorplan-lbt_top make top-check
step routing-lbt_top make top-route-check
step routing-lbt_top_eco make eco-route-check

# Flow gates: slack, and the wiring, routing, supply and placement figures of the last stage,
# unless signoff/pending lists them
step slack-lbt_subband python3 scripts/flow_slack.py lbt_subband
step slack-lbt_top python3 scripts/flow_slack.py lbt_top
step slack-lbt_top_eco python3 scripts/flow_slack.py lbt_top_eco

# Equivalence of the last netlist with the RTL, scan shift through every chain, four-state reset
step checks-lbt_subband make LEVEL=lbt_subband checks CHECK_STAGE=9_final
step checks-lbt_top_eco make eco-checks

# Sign-off's early run on each placed layout
for level in lbt_subband lbt_top; do
    background early-$level signoff run signoff/$level.toml --early build/$level/5_place.def -j 2 --out build/ci/$level.early
done
finish

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
