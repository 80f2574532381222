#!/usr/bin/env bash
# Full sign-off from a clean checkout: both levels to GDS and hand-off views, the sign-off
# command on each level in turn, and the project's own checks beside it.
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

run flow-lbt_subband make LEVEL=lbt_subband setup gds abstract handoff picture
run flow-lbt_top make top top-handoff top-flat
run signoff-lbt_subband signoff run signoff/lbt_subband.toml -j 8
run signoff-lbt_top signoff run signoff/lbt_top.toml -j 8
run checks-lbt_subband make LEVEL=lbt_subband checks CHECK_STAGE=9_final
run checks-lbt_top make LEVEL=lbt_top checks CHECK_STAGE=6_final PARTITION_STAGE=9_final
run floorplan-lbt_subband make LEVEL=lbt_subband check
run floorplan-lbt_top make top-check top-route-check
run vt-check make vt-check
run memmap make memmap-check
run lanes make lanes-latency

exit $status
