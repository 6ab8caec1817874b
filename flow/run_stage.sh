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

# Runs a command into build/LEVEL/logs/NAME.log and keeps its exit status, which the pipe to tee
# would otherwise hide.
run_logged() {
    log=$build/logs/$1.log
    shift
    start=$(date +%s)
    {
        if "$@"; then
            echo 0 >"$log.status"
        else
            echo 1 >"$log.status"
        fi
    } 2>&1 | tee "$log"
    echo "$stage: $(($(date +%s) - start)) s on $threads threads" | tee -a "$log"
    [ "$(cat "$log.status")" = 0 ]
}

# A stage fails on a Tcl error, on any tool error, on an SDC name that matches nothing and on
# any warning from check_setup.
run_openroad() {
    name=$1
    shift
    run_logged "$name" env FLOW_LEVEL=$level openroad -no_init -no_splash -threads "$threads" -exit "$@" || return 1
    ! grep -E '^\[ERROR|^\[WARNING STA-[0-9]+\] .* not found|^Warning: There (is|are) ' "$build/logs/$name.log"
}

case $stage in
synth)
    # ORFS judges its own stages by file dates, so its synthesis results are cleared first.
    orfs="make -C $FLOW_HOME DESIGN_CONFIG=$root/flow/$level/config.mk NUM_CORES=$threads"
    rm -f "$build/1_synth.v"
    $orfs clean_synth >/dev/null
    run_logged synth $orfs synth
    cp "$build/orfs/results/ihp-sg13g2/$level/base/1_2_yosys.v" "$build/1_synth.v"
    cp "$build/orfs/reports/ihp-sg13g2/$level/base/synth_stat.txt" "$build/synth_stat.txt"
    ;;
scan|place|cts|route)
    run_openroad "$stage" "$root/flow/scripts/$stage.tcl"
    ;;
eco)
    run_openroad eco_find "$root/flow/scripts/eco_find.tcl"
    run_openroad eco "$root/flow/scripts/eco.tcl"
    ;;
final)
    run_openroad final "$root/flow/scripts/final.tcl"

    # GDS from the final DEF, the cells' and the macros' layouts. The technology file's LEF paths
    # count from the DEF's folder, or the signal vias are lost with only a warning.
    platform=$FLOW_HOME/platforms/ihp-sg13g2
    sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
    lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"
    gds="$platform/gds/sg13g2_stdcell.gds $sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds"
    if [ "$level" = cll_top ]; then
        lefs="$lefs $root/build/cll_carrier/views/cll_carrier.lef"
        gds="$gds $root/build/cll_carrier/6_final.gds"
    fi
    # shellcheck disable=SC2086
    $PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/sg13g2.lyt" \
        --output "$build/klayout.lyt" --lef-files $lefs --reference-dir "$build" \
        --map-files "$platform/sg13g2.map"
    rm -f "$build/6_final.gds"
    empty='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
    run_logged gds env GDS_ALLOW_EMPTY="$empty" klayout -zz -rd design_name="$level" -rd in_def="$build/6_final.def" \
        -rd in_files="$gds" -rd seal_file="" -rd out_file="$build/6_final.gds" \
        -rd tech_file="$build/klayout.lyt" -rd layer_map="$platform/sg13g2.map" \
        -r "$FLOW_HOME/util/def2stream.py"
    # The SRAM's empty bit-cell views are expected; any other warning or error fails the stage.
    if grep -Ei '^\[?(error|warning)' "$build/logs/gds.log" | grep -v 'Matches GDS_ALLOW_EMPTY'; then
        exit 1
    fi
    ;;
abstract)
    for corner in slow fast typ; do
        ABSTRACT_CORNER=$corner run_openroad "abstract_$corner" "$root/flow/scripts/abstract.tcl"
    done
    ;;
floorplan|pins|pdn)
    run_openroad "$stage" "$root/flow/scripts/$part/$stage.tcl"
    ;;
check)
    run_openroad check "$root/scripts/check_floorplan.tcl"
    ;;
image)
    IMAGE_STAGE=${3:-3_place} IMAGE_FILE=${4:-$build/${3:-3_place}.png} QT_QPA_PLATFORM=offscreen \
        run_openroad image "$root/flow/scripts/layout_image.tcl"
    ;;
*)
    echo "unknown stage $stage" >&2
    exit 2
    ;;
esac
