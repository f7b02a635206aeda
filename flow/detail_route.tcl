# Detailed route and fill

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $flow_dir/9_global_route.odb {slow fast}
read_guides $flow_dir/9_global_route.guide

# Route
detailed_route -output_drc $flow_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 10_route {odb def v}

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/10_route.spef
read_spef $flow_dir/10_route.spef
read_sdc $::env(FLOW_SDC)
stage_timing_report route {slow fast}
report_design_area
