# SIGN-OFF TIMING
# Extracts DATABASE as sign-off does and times it in one session for each mode and corner
# (corner_timing.tcl), four side by side on two threads each. Each session writes PREFIX_SCENE.*,
# and the result is a dict of the summary lines by scene.
proc time_corners {database prefix} {
    global project_dir
    set scenes {func_slow func_fast shift_slow shift_fast}
    set script $project_dir/flow/scripts/corner_timing.tcl
    set run "openroad -no_init -no_splash -exit"
    set lines [list "set -e" "ECO_ROLE=extract ECO_DB=$database ECO_OUT=$prefix $run -threads 1 $script >$prefix.extract.log 2>&1"]
    foreach scene $scenes {
        lassign [split $scene _] mode corner
        file delete ${prefix}_$scene.status ${prefix}_$scene.summary
        set env "ECO_ROLE=time ECO_MODE=$mode ECO_CORNER=$corner ECO_DB=$database ECO_SPEF=$prefix.$corner.spef ECO_OUT=${prefix}_$scene"
        lappend lines "( $env $run -threads 2 $script >${prefix}_$scene.log 2>&1; echo \$? >${prefix}_$scene.status ) &"
    }
    lappend lines wait
    exec sh -c [join $lines \n]

    # A session that did not finish fails the stage.
    set figures [dict create]
    foreach scene $scenes {
        if {![file exists ${prefix}_$scene.status] || [string trim [exec cat ${prefix}_$scene.status]] ne "0"
            || ![file exists ${prefix}_$scene.summary]} {
            error "the $scene timing of $database did not finish (${prefix}_$scene.log)"
        }
        dict set figures $scene [exec cat ${prefix}_$scene.summary]
    }
    return $figures
}
