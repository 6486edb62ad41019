#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ok    $name"
    else
        failed=$((failed + 1))
        echo "FAIL  $name (build/ci/$name.log)"
        tail -n 30 "build/ci/$name.log"
    fi
}

# Function: lock, design, bench, coverage and mutants at both levels
step lane_function signoff run signoff/cal_lane.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff-lane
step top_function signoff run signoff/cal_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff-top

# Unit benches: the divider with its saturation edges, and a smoke run of the top
step unit make unit-tests

# The divider's one mutant that sign-off cannot set aside, proved to change no written figure
step divider_proof python3 tests/top/prove_divider_index.py

# Two reset mutants that sign-off cannot set aside, proved to change no output within the reset rules: the slope
# buffer's read enable in reset, and a lane's valid bit kept through the first clock of a reset
step capture_reset_proof python3 tests/top/prove_capture_reset.py
step valid_reset_proof python3 tests/lane/prove_valid_reset.py

# Ring-node mutants that no port shows under the stated clocks and reset lengths, proved equivalent
step ring_node_proof python3 tests/ring/prove_ring_node.py

# Layout: the lane through global placement, its equivalence with the RTL, early sign-off, floorplan targets
step lane_flow make ci-flow
step lane_equivalence make ci-equivalence
step early make ci-early
step floorplan make ci-floorplan

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
