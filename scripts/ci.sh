#!/usr/bin/env bash
# Landing checks: model, the flow at full size through detailed routing at both levels, the
# sign-off command's function checks (coverage since RTL freeze) and early run, floorplan and
# routing targets, equivalence, scan shift and four-state simulations, and the flow's own slack
# and DRC gates.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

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

# Reference model and case files
step model python3 -m pytest -q model/test_model.py
step cases python3 model/gen_cases.py --check

# Flow at full size; the partition first, since the top reads its abstract and GDS
step flow-lbt_subband make LEVEL=lbt_subband setup gds abstract picture
step flow-lbt_top make top

# Floorplan, scan and routing targets
step floorplan-lbt_subband make LEVEL=lbt_subband check
step floorplan-lbt_top make top-check
step routing-lbt_top make top-route-check

# Flow gates: slack, router DRC, overflow, unrouted nets, unless signoff/pending lists them
step slack-lbt_subband python3 scripts/flow_slack.py lbt_subband
step slack-lbt_top python3 scripts/flow_slack.py lbt_top

# Equivalence of the last netlist with the RTL, scan shift through every chain, four-state reset
step checks-lbt_subband make LEVEL=lbt_subband checks CHECK_STAGE=9_final
step checks-lbt_top make LEVEL=lbt_top checks CHECK_STAGE=6_final PARTITION_STAGE=9_final

# Sign-off: function checks and the early run on each placed layout
for level in lbt_subband lbt_top; do
    step function-$level signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/$level.function
    step early-$level signoff run signoff/$level.toml --early build/$level/5_place.def -j 8 --out build/ci/$level.early
done

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
