#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh: landing checks for both levels
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Step runner
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: step $name: $*"
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: step $name FAILED in $((SECONDS - start)) s; last lines of $out/$name.log:"
        tail -n 30 "$out/$name.log"
    fi
}

# Verdict lines of a signoff run
signoff_step() {
    local name=$1
    shift
    step "$name" bash -c 'signoff "$@"; status=$?; exit $status' _ "$@"
    grep -E "^SIGNOFF" "$out/$name.log" | tail -n 1
}

# Function checks of both levels, beside the partition flow
signoff_step lock lock
( signoff run signoff/tsu_tile.toml --only lock,design,bench${CI_FUNCTION_EXTRA:-} -j 4 --out "$out/tile_function" >"$out/tile_function.log" 2>&1; echo $? >"$out/tile_function.rc" ) &
function_job=$!

step port_place make tsu_port-ci-place NUM_CORES=8
step port_early signoff run signoff/tsu_port.toml --early "$(make -s tsu_port-placed-odb)" -j 4 --out "$out/port_early"
step tile_synth make tsu_tile-synth NUM_CORES=4
step tile_early signoff run signoff/tsu_tile.toml --early "$(make -s tsu_tile-synth-netlist)" -j 4 --out "$out/tile_early"
step port_floorplan_check make check-floorplan-port

wait "$function_job"
if [ "$(cat "$out/tile_function.rc")" = 0 ]; then
    passed=$((passed + 1))
    echo "ci: step tile_function passed"
else
    failed=$((failed + 1))
    failures+=(tile_function)
    echo "ci: step tile_function FAILED; last lines:"
    tail -n 40 "$out/tile_function.log"
fi
step port_function signoff run signoff/tsu_port.toml --only lock,design,bench -j 8 --out "$out/port_function"

if ((failed)); then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
