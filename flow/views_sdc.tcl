# Hand-off constraints of one mode, as the final layout resolves them

source [file join [file dirname [info script]] common.tcl]

set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)
read_timing_libraries slow
read_db $flow_dir/final.odb
source $platform_dir/setRC.tcl
read_spef $flow_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $views_dir/${design_name}_$mode.sdc
