#!/bin/bash
# The checks behind 'make ci', each counted; the last line gives the totals. The RTL checks and
# the flow checks share no build folder, so the two lines run side by side, each step's output
# kept in build/ci/NAME.log; the flow line's are printed as each step ends, the RTL line's once
# both lines have ended.
set -uo pipefail
cd "$(dirname "$0")/.."

ci=build/ci
rm -rf "$ci"
mkdir -p "$ci"

# One step: its output goes to its log, its result to a file of its own.
step() {
    local name=$1
    shift
    {
        echo "=== $name: $*"
        if "$@"; then
            echo "=== $name: PASS"
            echo pass >"$ci/$name.result"
        else
            echo "=== $name: FAIL"
            echo fail >"$ci/$name.result"
        fi
    } >"$ci/$name.log" 2>&1
}

# A signoff run passes here only with its verdict line, never on the exit code alone. Each run
# gets a folder of its own, since a run empties its folder.
signoff_step() {
    local out=$1
    shift
    signoff run "$@" --out "$ci/$out" 2>&1 | tee "$ci/$out.verdict"
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$ci/$out.verdict"
}

# A step of the flow line also prints its log as it ends.
flow_step() {
    step "$@"
    cat "$ci/$1.log"
}

rtl_line=(model docs design-top design-carrier four-state probes search-vectors)
flow_line=(carrier-place carrier-floorplan early-carrier top-synth sdc-crossings early-top)

(
    step model make model
    step docs python3 -m docutils --halt=warning doc/plan.rst /dev/null
    step design-top signoff_step design_top signoff/cll_top.toml --only lock,design,bench,mutants,coverage
    step design-carrier signoff_step design_carrier signoff/cll_carrier.toml --only lock,design,bench,coverage
    step four-state make four-state
    step probes make probes
    step search-vectors make search-vectors
) &
rtl_pid=$!

flow_step carrier-place make carrier-place
flow_step carrier-floorplan make carrier-check
flow_step early-carrier signoff_step early_carrier signoff/cll_carrier.toml --early build/cll_carrier/3_place.odb
flow_step top-synth make top-synth CARRIER_VIEW_STAGE=3_place
flow_step sdc-crossings make sdc-crossings
flow_step early-top signoff_step early_top signoff/cll_top.toml --early build/cll_top/1_synth.v

wait "$rtl_pid"

# A step without a result file did not finish, and counts as failed.
passed=0
failed=0
failures=()
for name in "${rtl_line[@]}"; do
    [ -f "$ci/$name.log" ] && cat "$ci/$name.log"
done
for name in "${rtl_line[@]}" "${flow_line[@]}"; do
    if [ "$(cat "$ci/$name.result" 2>/dev/null)" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
