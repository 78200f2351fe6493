#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh: landing checks for both levels
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# One step: a command, its log and its status file
step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" >"$out/$name.log" 2>&1
    echo $? >"$out/$name.rc"
    echo "ci: step $name exited $(cat "$out/$name.rc") after $((SECONDS - start)) s"
    [ "$(cat "$out/$name.rc")" = 0 ]
}

# Three lanes side by side, each a sequence
function_lane() {
    step tile_function signoff run signoff/tsu_tile.toml --only lock,design,bench,coverage,mutants -j 5 --out "$out/tile_function"
    step port_function signoff run signoff/tsu_port.toml --only lock,design,bench,coverage,mutants -j 5 --out "$out/port_function"
    step reset_xcheck scripts/reset_xcheck.sh
}

port_lane() {
    step port_place make tsu_port-ci-place &&
    step port_early signoff run signoff/tsu_port.toml --early build/tsu_port/results/3_3_place_gp.odb -j 4 --out "$out/port_early" &&
    step port_floorplan make check-floorplan-port
}

# The tile is synthesized against partition views written from the
# partition's globally placed database.
tile_lane() {
    while [ ! -f "$out/port_place.rc" ]; do
        sleep 10
    done
    [ "$(cat "$out/port_place.rc")" = 0 ] &&
    step tile_views make tsu_tile-views PORT_STAGE=3_3_place_gp &&
    step tile_synth make tsu_tile-synth &&
    step tile_early signoff run signoff/tsu_tile.toml --early build/tsu_tile/synth.v -j 4 --out "$out/tile_early"
}

function_lane &
port_lane &
tile_lane &
wait

# Verdicts
names=(tile_function port_function reset_xcheck port_place port_early port_floorplan tile_views tile_synth tile_early)
passed=0
failed=0
for name in "${names[@]}"; do
    if [ -f "$out/$name.rc" ] && [ "$(cat "$out/$name.rc")" = 0 ]; then
        passed=$((passed + 1))
        grep -E "^SIGNOFF|passed, [0-9]+ failed" "$out/$name.log" | tail -n 1 | sed "s/^/ci: $name: /"
    else
        failed=$((failed + 1))
        echo "ci: step $name FAILED or did not run; last lines of its log:"
        tail -n 40 "$out/$name.log" 2>/dev/null || echo "ci: no log for $name"
    fi
done
echo "ci: $passed passed, $failed failed"
((failed == 0))
