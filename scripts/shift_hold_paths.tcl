# Shift-mode hold at FF on the tree stage, before hold repair: the scan-input paths
# that miss, with each side's clock arrival and clock gate

source [file join [file dirname [info script]] .. flow common.tcl]

set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "7_cts"}]
set out $::env(HOLD_OUT)
set sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : "constraints/shift.sdc"}]
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]
set slack_max [expr {[info exists ::env(HOLD_SLACK_MAX)] ? $::env(HOLD_SLACK_MAX) : 0}]
read_timing_libraries $corner
read_db $flow_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The clock gate above a register, or "root" for a register on an ungated leaf
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "none" }
    set source [$driver getInst]
    if {[string match u_occ_* [path_of $source]]} { return "root" }
    if {[string match ICG* [[$source getMaster] getName]]} { return [path_of $source] }
    set input [$source findITerm A]
    if {$input eq "NULL"} { return "none" }
    set net [$input getNet]
  }
  return "none"
}

proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 1 $pin }
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $early $late]
  }
  error "no clock arrival at $pin"
}

set block [ord::get_db_block]
set table [open $out/shift_hold.tsv w]
puts $table "slack_ps\tdata_ps\tlaunch_early_ps\tcapture_late_ps\tlaunch_gate\tcapture_gate\tstart\tend"
set counts [dict create]
set misses 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max] {
  set end_pin [get_property $path endpoint]
  if {[get_property $end_pin lib_pin_name] ne "SI"} { continue }
  set start_pin [get_property $path startpoint]
  set start_cell [get_cells -of_objects $start_pin]
  set end_cell [get_cells -of_objects $end_pin]
  set start [$block findInst [get_full_name $start_cell]]
  set end [$block findInst [get_full_name $end_cell]]
  if {$start eq "NULL" || $end eq "NULL"} { continue }
  set launch_gate [gate_of $start]
  set capture_gate [gate_of $end]
  set launch [lindex [clock_arrival [get_full_name $start_cell]/CLK] 0]
  set capture [lindex [clock_arrival [get_full_name $end_cell]/CLK] 1]
  set slack [get_property $path slack]
  set data [expr {[get_property $path arrival] - $launch}]
  puts $table [format "%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s\t%s\t%s" $slack $data $launch $capture \
    $launch_gate $capture_gate [path_of $start] [path_of $end]]
  set kind [expr {$launch_gate eq $capture_gate ? "same gate" : ($launch_gate eq "root" || $capture_gate eq "root" ? "root and gate" : "two gates")}]
  if {$launch_gate eq "root" && $capture_gate eq "root"} { set kind "both on root" }
  dict incr counts $kind
  incr misses
}
close $table

set summary [open $out/shift_hold_summary.txt w]
puts $summary "stage $stage, [file tail $sdc], $corner, scan-input hold paths under $slack_max ps: $misses"
dict for {kind count} $counts { puts $summary "  $kind $count" }
close $summary
puts [exec cat $out/shift_hold_summary.txt]

# The worst few in full, with the clock paths expanded
report_checks -path_delay min -group_path_count 400 -endpoint_path_count 1 -format full_clock_expanded \
  -digits 1 > $out/shift_hold_paths_all.rpt
