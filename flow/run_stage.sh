#!/bin/sh
# Usage: flow/run_stage.sh LEVEL STAGE [ODB_STAGE IMAGE], with LEVEL cll_carrier or cll_top.
set -eu

level=$1
stage=$2
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/$level
threads=${NUM_CORES:-4}
mkdir -p "$build/logs"

case $level in
cll_carrier) part=carrier ;;
cll_top) part=top ;;
*) echo "unknown level $level" >&2; exit 2 ;;
esac

# A stage fails on a Tcl error, on any tool error, on an SDC name that matches nothing and on
# any warning from check_setup.
run_openroad() {
    log=$build/logs/$stage.log
    {
        if FLOW_LEVEL=$level openroad -no_init -no_splash -threads "$threads" -exit "$1"; then
            echo 0 >"$log.status"
        else
            echo 1 >"$log.status"
        fi
    } 2>&1 | tee "$log"
    [ "$(cat "$log.status")" = 0 ] || return 1
    ! grep -E '^\[ERROR|^\[WARNING STA-[0-9]+\] .* not found|^Warning: There (is|are) ' "$log"
}

case $stage in
synth)
    make -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$level/config.mk" NUM_CORES="$threads" synth \
        2>&1 | tee "$build/logs/synth.log"
    cp "$build/orfs/results/ihp-sg13g2/$level/base/1_2_yosys.v" "$build/1_synth.v"
    cp "$build/orfs/reports/ihp-sg13g2/$level/base/synth_stat.txt" "$build/synth_stat.txt"
    ;;
scan|place)
    run_openroad "$root/flow/scripts/$stage.tcl"
    ;;
abstract)
    for corner in slow fast typ; do
        ABSTRACT_CORNER=$corner run_openroad "$root/flow/scripts/abstract.tcl"
    done
    ;;
floorplan|pins|pdn)
    run_openroad "$root/flow/scripts/$part/$stage.tcl"
    ;;
check)
    run_openroad "$root/scripts/check_floorplan.tcl"
    ;;
image)
    IMAGE_STAGE=${3:-3_place} IMAGE_FILE=${4:-$build/${3:-3_place}.png} QT_QPA_PLATFORM=offscreen \
        run_openroad "$root/flow/scripts/layout_image.tcl"
    ;;
*)
    echo "unknown stage $stage" >&2
    exit 2
    ;;
esac
