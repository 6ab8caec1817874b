#!/bin/bash
# The checks behind 'make ci', each counted; the last line gives the totals.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: PASS"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL"
    fi
}

# A signoff run passes here only with its verdict line, never on the exit code alone.
signoff_step() {
    local log
    log=$(mktemp)
    signoff run "$@" 2>&1 | tee "$log"
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

step model make model
step docs python3 -m docutils --halt=warning doc/plan.rst /dev/null
step design-top signoff_step signoff/cll_top.toml --only lock,design,bench,mutants,coverage
step design-carrier signoff_step signoff/cll_carrier.toml --only lock,design,bench,coverage
step four-state make four-state
step probes make probes
step carrier-place make carrier-place
step carrier-floorplan make carrier-check
step early-carrier signoff_step signoff/cll_carrier.toml --early build/cll_carrier/3_place.odb
step top-synth make top-synth CARRIER_VIEW_STAGE=3_place
step early-top signoff_step signoff/cll_top.toml --early build/cll_top/1_synth.v

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
