#!/bin/sh
# Exit status 1 is a mismatch, 2 a run that could not start or did not finish.
# SEARCH_VECTORS_BAD=1 (or projection) searches the projected vectors with search_cancel clear, and
# SEARCH_VECTORS_BAD=word flips one feedback word of the unprojected vectors. Either must fail.
set -u
cd "$(dirname "$0")/.." || exit 2

out=build/search_vectors
cases=tests/cases

# TOOLS AND FILES
for tool in iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL search vectors: $tool not found"
    exit 2
  fi
done

sources="rtl/cll_pkg.sv rtl/cll_search_solver.sv rtl/cll_search.sv rtl/cll_cordic.sv rtl/cll_gain_estimate.sv
tb/cll_search_tb.sv"
for file in $sources; do
  if [ ! -f "$file" ]; then
    echo "FAIL search vectors: $file not found"
    exit 2
  fi
done
for prefix in model_search model_search_projected model_search_narrow model_search_close model_search_adjacent_narrow \
    model_search_saturated; do
  for part in ref fb lags result gain setup; do
    if [ ! -s "$cases/${prefix}_$part.hex" ]; then
      echo "FAIL search vectors: $cases/${prefix}_$part.hex not found"
      exit 2
    fi
  done
done

case "${SEARCH_VECTORS_BAD:-0}" in
  0) mode="" ;;
  1|projection) mode=+bad_projection ;;
  word) mode=+bad_word ;;
  *)
    echo "FAIL search vectors: SEARCH_VECTORS_BAD '${SEARCH_VECTORS_BAD}' is not 0, 1, projection or word"
    exit 2
    ;;
esac

# BUILD
rm -rf "$out"
mkdir -p "$out"
# shellcheck disable=SC2086
if ! iverilog -g2012 -Wall -Irtl -s cll_search_tb -o "$out/bench.vvp" $sources > "$out/build.log" 2>&1; then
  echo "FAIL search vectors: iverilog failed, see $out/build.log"
  tail -n 20 "$out/build.log"
  exit 2
fi

# RUN
# The six cases in one run, and the cancelled searches in four runs beside it.
pids=""
# shellcheck disable=SC2086
timeout 900 vvp -n "$out/bench.vvp" +cases="$cases" $mode > "$out/run.log" 2>&1 &
pids="$pids $!"
if [ "$mode" = "" ]; then
  for group in 0 1 2 3; do
    timeout 900 vvp -n "$out/bench.vvp" +cases="$cases" +cancel_group=$group > "$out/cancel_$group.log" 2>&1 &
    pids="$pids $!"
  done
fi
status=0
for pid in $pids; do
  wait "$pid" || status=$?
done
logs="$out/run.log"
[ "$mode" = "" ] && logs="$logs $out/cancel_0.log $out/cancel_1.log $out/cancel_2.log $out/cancel_3.log"
# shellcheck disable=SC2086
cat $logs
if [ "$status" -ne 0 ]; then
  echo "FAIL search vectors: a bench run exited with $status"
  exit 2
fi
for log in $logs; do
  if grep -q "^SEARCH UNIT FAIL" "$log"; then
    exit 1
  fi
  if ! grep -qx "SEARCH UNIT PASS" "$log"; then
    echo "FAIL search vectors: no final line in $log"
    exit 2
  fi
done
exit 0
