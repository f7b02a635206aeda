# Placement: electrical repair, legalization and the first timing at SS

source [file join [file dirname [info script]] common.tcl]

load_stage $flow_dir/5_stitch.odb

# Sign-off wants a buffer between every data port and the logic. The clock ports are
# left to the tree stage.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
repair_timing -setup
adopt_fenced_cells
detailed_placement
check_placement -verbose

# Timing at SS with OCV, uncertainty and the scan cells in
estimate_parasitics -placement
set report [open $flow_dir/place_timing.rpt w]
foreach {clock target} {clk_core -50 clk_sw -80 clk_shift 0} {
  set worst [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr failing
  }
  set verdict [expr {$wns >= $target ? "met" : "missed"}]
  puts $report [format "%-10s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %6d  target %4d ps  %s" \
    $clock $wns $tns $failing $target $verdict]
}

# Failing paths by start and end unit
set worst_by_units [dict create]
set count_by_units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set from [lindex [split [get_full_name [get_property $path startpoint]] /] 0]
  set to [lindex [split [get_full_name [get_property $path endpoint]] /] 0]
  set key "$from -> $to"
  set slack [get_property $path slack]
  if {![dict exists $worst_by_units $key] || $slack < [dict get $worst_by_units $key]} {
    dict set worst_by_units $key $slack
  }
  dict incr count_by_units $key
}
puts $report ""
puts $report "Failing endpoints by unit"
foreach key [lsort [dict keys $worst_by_units]] {
  puts $report [format "  %-40s worst %8.1f ps  endpoints %6d" $key [dict get $worst_by_units $key] [dict get $count_by_units $key]]
}
close $report
puts [exec cat $flow_dir/place_timing.rpt]
report_checks -path_delay max -path_group clk_core -group_path_count 5 -digits 1 > $flow_dir/place_paths.rpt
report_checks -path_delay max -path_group clk_sw -group_path_count 5 -digits 1 >> $flow_dir/place_paths.rpt
report_design_area

save_stage 6_place {odb def}
