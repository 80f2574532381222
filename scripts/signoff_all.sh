#!/usr/bin/env bash
# Full sign-off from a clean checkout: both levels to GDS and hand-off views, the top's ECO on
# its released database, the sign-off command on the partition and on the top after the ECO in
# turn, and the project's own checks beside them.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_all
status=0

run() {
    local name=$1
    shift
    echo "== $name"
    if ! "$@" >"build/signoff_all/$name.log" 2>&1; then
        status=1
        echo "FAIL $name"
    fi
    tail -n 40 "build/signoff_all/$name.log"
}

# The sign-off runs with the release bars unless SIGNOFF_FLAGS says otherwise. The project's own
# checks run beside the sign-offs. The top's power, IR and levels checks read the partition's
# report, so the top's sign-off starts only once the partition's has ended; run side by side in
# the second release run, they found no report and failed.
flags=${SIGNOFF_FLAGS---release}
started=$SECONDS

run flow-lbt_subband make LEVEL=lbt_subband setup gds abstract handoff picture
run flow-lbt_top make top top-handoff
run flow-lbt_top_eco make eco eco-handoff eco-flat

own_checks() {
    run checks-lbt_subband make LEVEL=lbt_subband checks CHECK_STAGE=9_final
    run checks-lbt_top_eco make eco-checks
    run floorplan-lbt_subband make LEVEL=lbt_subband check
    run floorplan-lbt_top make top-check eco-route-check
    run gate-lbt_subband python3 scripts/flow_slack.py lbt_subband
    run gate-lbt_top_eco python3 scripts/flow_slack.py lbt_top_eco
    run vt-check make vt-check VT_TOP_NETLIST=build/lbt_top_eco/7_eco.v
    run memmap make memmap-check
    run lanes make lanes-latency
    return $status
}
own_checks > build/signoff_all/own_checks.txt 2>&1 &
checks=$!

run signoff-lbt_subband signoff run signoff/lbt_subband.toml $flags -j 12
run signoff-lbt_top_eco signoff run signoff/lbt_top_eco.toml $flags -j 12

wait $checks || status=1
cat build/signoff_all/own_checks.txt
echo "make signoff: $((SECONDS - started)) s, $([ $status -eq 0 ] && echo passed || echo failed)"
exit $status
