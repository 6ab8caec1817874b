#!/bin/sh
# Usage: scripts/cached_stage.sh LEVEL STAGE "OUTPUT..." INPUT...
# Runs flow/run_stage.sh LEVEL STAGE unless every OUTPUT exists and was made from inputs of the same content.
set -eu

level=$1
stage=$2
outputs=$3
shift 3

for input in "$@"; do
    [ -e "$input" ] || { echo "cached_stage: missing input $input" >&2; exit 1; }
done

# Later sessions get build/ back in a fresh checkout, so content decides, never dates.
digest=$( (echo "threads ${NUM_CORES:-4}"; cat "$@") | sha256sum | cut -d' ' -f1)
first=${outputs%% *}
stamp=$first.inputs

current=yes
for output in $outputs; do
    [ -e "$output" ] || current=no
done
if [ $current = yes ] && [ -e "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "cached_stage: $level $stage is up to date ($outputs)"
    exit 0
fi

rm -f "$stamp"
flow/run_stage.sh "$level" "$stage"
for output in $outputs; do
    [ -e "$output" ] || { echo "cached_stage: $level $stage left no $output" >&2; exit 1; }
done
echo "$digest" >"$stamp"
