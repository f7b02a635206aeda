# Global placement, timing driven at the SDC's clocks

source [file join [file dirname [info script]] common.tcl]

# With spare cells, the stage after scan insertion is the spares stage
set spares [expr {[info exists ::env(SPARE_GRID)] && $::env(SPARE_GRID) ne ""}]
load_stage $flow_dir/[expr {$spares ? "3_spares.odb" : "3_scan.odb"}]

global_placement -timing_driven -density $placement_density -skip_io

# Legal sites before stitching, so that chains follow the cells' real rows
detailed_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

save_stage 4_gpl
