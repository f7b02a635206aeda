# Timing repair behind the tree, setup at SS and hold at SS and FF

source [file join [file dirname [info script]] common.tcl]

load_stage $flow_dir/7_cts.odb {slow fast}

# Port budgets count from the registers' mean arrival, which exists only now, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize
adopt_fenced_cells
detailed_placement
check_placement -verbose

# Timing at both corners
estimate_parasitics -placement
stage_timing_report cts {slow fast}
report_design_area

save_stage 8_cts_repair {odb def}
