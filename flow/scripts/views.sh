#!/bin/sh
# Usage: flow/scripts/views.sh, from the final databases and views in build/ to build/views.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
views=build/views
carrier=build/cll_carrier
top=build/cll_top
threads=${NUM_CORES:-4}
rm -rf "$views"
mkdir -p "$views/logs"

# LAYOUT
$PYTHON_EXE flow/scripts/views_gds.py $top/6_final.gds $carrier/6_final.gds >"$views/logs/gds.log" 2>&1 || { cat "$views/logs/gds.log" >&2; exit 1; }
cat "$views/logs/gds.log"
cp $carrier/6_final.gds $views/cll_carrier.gds
cp $top/6_final.gds $views/cll_top.gds

# CARRIER ABSTRACT AND TIMING
grep -q ANTENNAGATEAREA $carrier/views/cll_carrier.lef || { echo "FAIL views: $carrier/views/cll_carrier.lef has no antenna areas" >&2; exit 1; }
cp $carrier/views/cll_carrier.lef $views/
for corner in slow typ fast; do
    cp $carrier/views/cll_carrier_$corner.lib $views/
done

# NETLISTS
cp $carrier/6_final.v $views/cll_carrier.v
cp $top/6_final.v $views/cll_top.v
placed=$(grep -c '^ *cll_carrier u_carrier[0-3] ' $views/cll_top.v || true)
[ "$placed" = 4 ] || { echo "FAIL views: cll_top.v instantiates cll_carrier $placed times, expected 4" >&2; exit 1; }

# PARASITICS
# Sign-off times each corner on one extraction, with the capacitance scaled through the SPEF's
# C unit (1.12 slow, 0.88 fast). The views carry the same three files for both levels.
for level in cll_carrier cll_top; do
    VIEWS_LEVEL=$level VIEWS_DIR=$views openroad -no_init -no_splash -threads "$threads" -exit \
        flow/scripts/views_spef.tcl >"$views/logs/spef_$level.log" 2>&1 || { tail "$views/logs/spef_$level.log" >&2; exit 1; }
    if grep -E '^\[ERROR|^Error' "$views/logs/spef_$level.log" >&2; then
        exit 1
    fi
    for entry in slow:1.12 typ:1 fast:0.88; do
        corner=${entry%%:*}
        sed "1,20s/^\*C_UNIT 1 PF\$/*C_UNIT ${entry##*:} PF/" $views/$level.spef >$views/${level}_$corner.spef
        grep -q "^\*C_UNIT ${entry##*:} PF\$" $views/${level}_$corner.spef || { echo "FAIL views: no C unit line in $views/$level.spef" >&2; exit 1; }
    done
    rm $views/$level.spef
done

# CONSTRAINTS AND PIN ORDER
for level in cll_carrier cll_top; do
    cp flow/$level.func.sdc flow/$level.shift.sdc $views/
done
cp flow/cll_carrier.pins $views/

# MANIFEST
python3 scripts/views_manifest.py $views/manifest.txt \
    $views/cll_carrier.gds $views/cll_top.gds \
    $views/cll_carrier.lef $views/cll_carrier_slow.lib $views/cll_carrier_typ.lib $views/cll_carrier_fast.lib \
    $views/cll_carrier.v $views/cll_top.v \
    $views/cll_carrier_slow.spef $views/cll_carrier_typ.spef $views/cll_carrier_fast.spef \
    $views/cll_top_slow.spef $views/cll_top_typ.spef $views/cll_top_fast.spef \
    $views/cll_carrier.func.sdc $views/cll_carrier.shift.sdc $views/cll_top.func.sdc $views/cll_top.shift.sdc \
    $views/cll_carrier.pins
