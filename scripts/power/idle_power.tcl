# Power of the routed layout from a VCD of the idle block, for idle_power.py

set out_dir $::env(POWER_OUT)

# Views and parasitics
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)

# Functional constraints as after the tree
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Activity of the window, net values given to every pin on the net. A dump that cannot be read
# is let through here, so that the annotation count below shows it.
if {[catch {read_vcd -scope $::env(POWER_SCOPE) -nets -begin_time $::env(POWER_BEGIN) \
               -end_time $::env(POWER_END) $::env(POWER_VCD)} message]} {
  puts "POWER DUMP NOT READ: $message"
}

report_activity_annotation
report_power -digits 6

# Each instance
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
}
close $table
puts "POWER TABLE DONE"
