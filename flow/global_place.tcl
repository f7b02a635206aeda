# Global placement, timing driven at the SDC's clocks

source [file join [file dirname [info script]] common.tcl]

load_stage $flow_dir/3_scan.odb

global_placement -timing_driven -density $placement_density -skip_io

# Legal sites before stitching, so that chains follow the cells' real rows
detailed_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

save_stage 4_gpl
