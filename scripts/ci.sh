#!/usr/bin/env bash
# the checks that run on every landing, in two lanes side by side; prints one line per check and a closing count
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
mkdir -p "$build/ci"
rm -f "$build"/ci/*.result

step() {
    local name=$1
    shift
    local log="$build/ci/$name.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" >"$build/ci/$name.result"
    else
        echo "FAIL $name ($((SECONDS - start)) s), see $log" >"$build/ci/$name.result"
        return 1
    fi
}

# bench, coverage and mutants on 8 cores
function_lane() {
    step lock signoff lock
    step function signoff run signoff/porlock_ha.toml --only lock,design,bench,coverage,mutants -j 8 --out "$build/signoff/ci-function"
}

# each level's flow and constraints on 4 cores; a later step needs the earlier one's database
flow_lane() {
    step bank-place make bank-ci BANK_CORES=4 &&
    step bank-floorplan-check make bank-check-floorplan &&
    step bank-early signoff run signoff/ha_bank.toml --early "$build/ha_bank/ci/3_place.odb" -j 4 --out "$build/signoff/ci-bank-early"
    step top-synth make top-synth NUM_CORES=4 &&
    step top-early signoff run signoff/porlock_ha.toml --early "$build/porlock_ha/synth.v" -j 4 --out "$build/signoff/ci-top-early"
}

function_lane &
first=$!
flow_lane &
second=$!
wait $first
wait $second

expected="lock function bank-place bank-floorplan-check bank-early top-synth top-early"
passed=0
failed=0
for name in $expected; do
    if [ -f "$build/ci/$name.result" ]; then
        cat "$build/ci/$name.result"
    else
        echo "FAIL $name (not run, an earlier step of its lane failed)"
    fi
    if grep -q '^PASS' "$build/ci/$name.result" 2>/dev/null; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        [ -f "$build/ci/$name.log" ] && tail -n 20 "$build/ci/$name.log"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
