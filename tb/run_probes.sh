#!/bin/sh
# The timing probes reach inside the design, which the sign-off bench must not, so they
# get a build of their own. Exit status 1 is a probe failure, 2 a run that could not start.
set -u
cd "$(dirname "$0")/.." || exit 2

out=build/probes
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# TOOLS AND KIT
for tool in verilator python3 make timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL probes: $tool not found"
    exit 2
  fi
done
for model in RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  if [ -z "${PDK_ROOT:-}" ] || [ ! -f "$sram/$model" ]; then
    echo "FAIL probes: $model not found under PDK_ROOT '${PDK_ROOT:-}'"
    exit 2
  fi
done

# BUILD
rm -rf "$out"
mkdir -p "$out"
if ! files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))'); then
  echo "FAIL probes: design.json could not be read"
  exit 2
fi

if ! verilator --cc --main --exe --timing --output-groups 4 --output-split-cfuncs 1000 --timescale 1ns/1ps -Wno-fatal \
    -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Itb -Irtl --Mdir "$out/obj" --top-module cll_top_tb \
    -o bench "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tb/cll_tb_cells.sv $files tb/cll_tb_probes.sv > "$out/build.log" 2>&1; then
  echo "FAIL probes: verilator failed, see $out/build.log"
  tail -n 20 "$out/build.log"
  exit 2
fi

# The test sequences land in one source file of about 20 MB, which takes a single compiler
# more than a quarter of an hour at -O1. It is compiled at -O0 first and then held with -o,
# and its precompiled header is removed because GCC rejects one made at another -O level.
largest=$(basename "$(ls -S "$out"/obj/*.cpp | head -n 1)" .cpp).o
if ! make -C "$out/obj" -f Vcll_top_tb.mk OPT_FAST=-O0 "$largest" >> "$out/build.log" 2>&1 \
   || ! rm -f "$out"/obj/*.gch \
   || ! make -C "$out/obj" -f Vcll_top_tb.mk -j 4 -o "$largest" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1; then
  echo "FAIL probes: compile failed, see $out/build.log"
  tail -n 20 "$out/build.log"
  exit 2
fi

# RUNS
# The summary line comes from a final block, so a run cut short by a crash or the
# time limit has none and fails here.
status=0
for test in table_reset resets adjacent; do
  log=$out/$test.log
  if ! timeout 300 "$out/obj/bench" +test=$test +period_ns=5.787 > "$log" 2>&1; then
    echo "FAIL probes test=$test: the bench exited with an error or ran out of time, see $log"
    status=1
  elif grep -q "BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log" \
       || ! grep -q "^probes: 1 channel-table SRAM, [0-9]* clock gates, 0 timing failures$" "$log"; then
    echo "FAIL probes test=$test, see $log"
    grep "BENCH FAIL" "$log" | head -n 8
    status=1
  else
    echo "PASS probes test=$test: $(grep '^probes:' "$log")"
  fi
done
exit $status
