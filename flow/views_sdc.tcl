# Hand-off constraints of one mode, as the final layout resolves them, and the model's copy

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

# Model constraints
# The hand-off SDC without set_driving_cell, which the model would count into every arc
# while the top adds its own driver.
set file [open $views_dir/${design_name}_$mode.sdc]
set lines [lsearch -all -inline -not -regexp [split [read -nonewline $file] \n] {^set_driving_cell }]
close $file

# Model-only exceptions
# write_timing_model folds the clock insertion into every arc it writes and drops exceptions
# with -to, so a port that the block times only by set_max_delay -ignore_clock_latency gets
# no arc at all, and the top must keep those bounds itself.
lappend lines "" "# Model only: no arc for a port that only a set_max_delay bound times"
lappend lines "# Resets: asynchronous, sampled by two-flop synchronizers in both domains"
lappend lines "set_false_path -from \[get_ports {rst_core_n rst_sw_n}\]"
lappend lines "# Capture requests: set before scan_en falls, held through the window, read on the raw PLL clocks"
lappend lines "set_false_path -from \[get_ports {test_capture_core test_capture_sw}\]"

if {$mode ne "shift"} {
  lappend lines "# Scan data: moves only on clk_shift edges, and in this mode no chain cell runs on clk_shift"
  lappend lines "set_false_path -from \[get_ports {scan_in\[*\]}\]"

  # A false path to an output would be dropped, so the buffer that drives each scan_out is
  # disabled instead. It must drive nothing else.
  set drivers {}
  foreach port [get_ports {scan_out[*]}] {
    set net [get_nets -of_objects $port]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      error "[get_full_name $port] has no driver of its own"
    }
    lappend drivers [get_full_name $driver]
  }
  lappend lines "set_disable_timing \[get_pins {[lsort -dictionary $drivers]}\]"
}

if {$mode eq "capture"} {
  lappend lines "# Scan enables: only the four-cycle bound times them, the select latches keep their clk_shift budget"
  lappend lines "set_disable_timing -from CLK -to SE \[get_cells -hierarchical -filter {ref_name =~ SDFH*}\]"
  # The clock gates of synthesis take scan_en as their test enable, under the same bound
  set gates {}
  foreach cell [get_cells -quiet -hierarchical -filter {ref_name =~ ICG*}] {
    if {![string match u_occ_* [get_full_name $cell]]} { lappend gates [get_full_name $cell] }
  }
  if {[llength $gates]} {
    lappend lines "set_disable_timing -from CLK -to SE \[get_cells {[lsort -dictionary $gates]}\]"
  }
}

set file [open $views_dir/${design_name}_${mode}_model.sdc w]
puts $file [join $lines \n]
close $file
