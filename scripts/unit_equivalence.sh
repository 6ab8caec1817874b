#!/bin/sh
# Usage: scripts/unit_equivalence.sh REVISION MODULE [FILE]
# Proves with Yosys (miter and temporal induction from the reset state) that the RTL module MODULE
# of rtl/MODULE.sv, or of FILE in place of it, gives the same outputs on every cycle as the module
# at git REVISION. Every register is taken as clocked on each step, which covers any clocking when
# both copies have the same clocks. Ends in PASS only on a proof; a failed or undecided proof, a
# missing file or a tool error exits 1.
set -eu

[ $# -ge 2 ] || { echo "usage: $0 REVISION MODULE [FILE]" >&2; exit 2; }
revision=$1
module=$2
file=${3:-rtl/$module.sv}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

git show "$revision:rtl/$module.sv" | sed "s/^module $module\b/module gold_$module/" >"$work/gold.sv"
sed "s/^module $module\b/module gate_$module/" "$file" >"$work/gate.sv"
grep -q "^module gold_$module" "$work/gold.sv" || { echo "FAIL: no module $module at $revision" >&2; exit 1; }
grep -q "^module gate_$module" "$work/gate.sv" || { echo "FAIL: no module $module in $file" >&2; exit 1; }

cat >"$work/proof.ys" <<EOF
read_slang rtl/cll_pkg.sv $work/gold.sv $work/gate.sv --top gold_$module --top gate_$module
proc
opt_clean
async2sync
miter -equiv -flatten -make_assert -ignore_gold_x gold_$module gate_$module miter
hierarchy -top miter
opt -fast
sat -verify -tempinduct -prove-asserts -set-init-zero -maxsteps 8 miter
EOF
if yosys -q -l "$work/proof.log" "$work/proof.ys" >/dev/null 2>&1 && grep -q "Induction step proven: SUCCESS" "$work/proof.log"; then
    steps=$(grep -c "Trying induction with length" "$work/proof.log")
    echo "PASS unit equivalence $module: $file equals $revision, induction length $steps"
else
    grep -E "FAIL|ERROR|failed" "$work/proof.log" | tail -3 >&2 || true
    echo "FAIL unit equivalence $module: $file against $revision" >&2
    exit 1
fi
