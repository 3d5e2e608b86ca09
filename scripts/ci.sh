#!/usr/bin/env bash
# ==============================================================================
# ci.sh : the continuous integration steps, with a count of results
# ==============================================================================
set -uo pipefail

passed=0
failed=0
mkdir -p build/ci

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        tail -3 "build/ci/$name.log"
        echo "--- $name passed"
    else
        failed=$((failed + 1))
        tail -40 "build/ci/$name.log"
        echo "--- $name FAILED"
    fi
}

# Function: lock, design, bench, mutants and coverage
step function signoff run signoff/ctb.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci

# Four-state reset simulation, and each project check on its bad input
step four_state make four-state
step checks_cases make checks-cases

# Flow through global placement, with its own hard checks
step place make place

# Constraints and placement before routing
step early signoff run signoff/ctb.toml --early build/flow/ctb/place.odb --out build/signoff/early

# Floorplan and scan targets, and the check's own bad input
step floorplan make check-floorplan
step floorplan_case make check-floorplan-case

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
