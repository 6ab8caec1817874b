set level $::env(VIEWS_LEVEL)
set views_dir $::env(VIEWS_DIR)
set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_db $project_dir/build/$level/6_final.odb

# CUT RESISTANCE
# The platform's RC setup leaves the vias in the database at a tenth of the technology LEF's
# resistance. Extraction for hand-off puts back the LEF's values, as sign-off does.
set tech [open $platform_dir/lef/sg13g2_tech.lef]
set layer ""
set cut 0
set restored 0
while {[gets $tech line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        puts "cut $layer $ohms ohm"
        incr restored
    }
}
close $tech
if {!$restored} {
    puts "Error: no cut resistance found in the technology LEF"
    exit 1
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $views_dir/$level.spef
