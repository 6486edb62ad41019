#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

# Each step writes its log and its verdict under build/ci. The four groups below run side by side, and the steps
# inside a group run in turn.
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo pass > "build/ci/$name.status"
        echo "ok    $name"
    else
        echo fail > "build/ci/$name.status"
        echo "FAIL  $name (build/ci/$name.log)"
        tail -n 30 "build/ci/$name.log"
    fi
}

# Function of the grade's top: lock, design, bench, coverage and mutants, with the monitor of the regional clocks as
# an extra bench
top_group() {
    step top_function signoff run signoff/cal_top_4g8.toml --only lock,design,bench,coverage,mutants -j 7 --out build/ci/signoff-top
}

# Function of the grade's lane, with the monitor of the lanes' figure outputs as an extra bench
lane_group() {
    step lane_function signoff run signoff/cal_lane_4g8.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff-lane
}

# The grade's lane at 833.33 ps through global placement and scan stitching, its equivalence with the RTL, early
# sign-off of both levels and the floorplan targets, and the top placed around the routed lanes with its channels
grade_group() {
    step lane_flow make ci-flow
    step lane_equivalence make ci-equivalence
    step early make ci-early
    step floorplan make ci-floorplan
    step top_floorplan make ci-top-floorplan
}

# Proofs of the mutants that no port shows under the stated clocks and reset lengths, the power groups against the
# released lane, the unit benches, and the regional clock rule on the RTL with its bad input
proof_group() {
    step ring_node_proof python3 tests/ring/prove_ring_node.py
    step divider_proof python3 tests/top/prove_divider_index.py
    step capture_reset_proof python3 tests/top/prove_capture_reset.py
    step valid_reset_proof python3 tests/lane/prove_valid_reset.py
    step slope_bound_proof python3 tests/lane/prove_slope_bound.py
    step power_groups_proof make prove-power-groups
    step unit make unit-tests
    step clock_rule make clock-rule clock-rule-negative
}

top_group &
lane_group &
grade_group &
proof_group &
wait

expected=15
passed=$(grep -lx pass build/ci/*.status 2>/dev/null | wc -l)
failed=$(grep -lx fail build/ci/*.status 2>/dev/null | wc -l)
echo "$passed passed, $failed failed"
[ "$passed" -eq "$expected" ] && [ "$failed" -eq 0 ]
