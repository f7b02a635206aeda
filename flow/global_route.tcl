# Global route, antenna check and timing repair on routed estimates

source [file join [file dirname [info script]] common.tcl]

# The constraints are read again once wires are estimated, because the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
load_stage $flow_dir/8_cts_repair.odb {slow fast}
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)

# Route
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 100 -congestion_report_file $flow_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_timing_report global_route_before_repair {slow fast}

# Repair on the routes, rerouting what moved
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
adopt_fenced_cells
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/congestion_incremental.rpt
check_placement -verbose

# ASAP7's technology LEF has no antenna rules, so this finds nothing there. It stays
# to catch a kit or LEF that has them.
check_antennas -report_file $flow_dir/antenna.rpt

estimate_parasitics -global_routing
stage_timing_report global_route {slow fast}
report_design_area

save_stage 9_global_route {odb}
write_guides $flow_dir/9_global_route.guide
