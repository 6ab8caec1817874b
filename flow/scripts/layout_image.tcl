source [file join [file dirname [info script]] open_level.tcl]
read_libraries
read_db $build_dir/$::env(IMAGE_STAGE).odb

# Rendered without a display: OpenROAD draws the layout offscreen with its default layer colours.
save_image -width 600 $::env(IMAGE_FILE)
