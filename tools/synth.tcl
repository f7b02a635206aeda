# Synthesis of the top at the SS corner, run by tools.mk:
#   gatesyn tools/synth.tcl top T files LIST sdc SDC out DIR libs {LIB ..} [threads N] [params {NAME=VALUE ..}]
#     [gating {cell CELL min_bits N max_bits N except {PATTERN ..}}]
# Without gating the netlist has no clock gates but the RTL wrappers' (releases 1.0 and 1.1).

set options [dict merge {threads 4 params {} gating {}} $argv]
set gating [dict get $options gating]
foreach key {top files sdc out libs} {
  if {![dict exists $options $key]} { error "synth.tcl: missing '$key'" }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out
set_thread_count [dict get $options threads]

# Libraries in the order given: the first Vt gives the flops, macros last
foreach library [dict get $options libs] {
  read_liberty $library
}

# Cells kept out of the netlist. Flops are LVT only, and each must have a
# scan twin of the same polarity (DFFHQN to SDFH), so DFFHQx4, the
# falling-edge and the asynchronous flops go. Latches and clock gates come
# only as instances in the RTL wrappers. The xp and x1p sizes are barred as
# in the platform.
set barred {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
if {$gating eq ""} {
  set_dont_use $barred
} else {
  # Clock gating: every clock gate but the one named stays barred
  set gate_cell [dict get $gating cell]
  set other_gates {}
  foreach lib_cell [get_lib_cells ICG*] {
    set name [get_property $lib_cell name]
    if {$name ne $gate_cell && $name ni $other_gates} { lappend other_gates $name }
  }
  set_dont_use [concat [lsearch -all -inline -not -exact $barred ICG*] $other_gates]
}

# Registers pair with the RTL by name and value, for equivalence and for the
# signoff RTL check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Flat netlist with the RTL's instance paths, so the layout and the SDC see
# u_lookup/u_way0/u_macro and the like. Cells stay grouped by unit for the
# counts.
set_flatten_separator /
set_keep_hierarchy -all -across

set file_list {}
set list_handle [open [dict get $options files] r]
foreach line [split [read $list_handle] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend file_list $line }
}
close $list_handle

set parameter_options {}
foreach assignment [dict get $options params] {
  lappend parameter_options -parameter $assignment
}
read_rtl -top $top -undefined fixed {*}$parameter_options $file_list

read_sdc -read_dir /opt/signoff [dict get $options sdc]

if {$gating ne ""} {
  # Register enables become clock gates of the named cell. Registers under the
  # except patterns keep their enable multiplexers; so does every enable that
  # synthesis finds late.
  set gating_options [list -cells [dict get $gating cell]]
  foreach key {min_bits max_bits} {
    if {[dict exists $gating $key]} { lappend gating_options -$key [dict get $gating $key] }
  }
  if {[dict exists $gating except] && [llength [dict get $gating except]]} {
    lappend gating_options -except [dict get $gating except]
  }
  set_clock_gating {*}$gating_options
}

file delete -force $out/stages
synthesize -stages $out/stages

# Netlist and reports
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells_by_type.txt
report_cell_usage > $out/cells_by_module.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/checks.txt
report_memories > $out/memories.txt

# Cells by unit, flops by clock domain, threshold voltage mix
set total 0
set by_unit [dict create]
set by_vt [dict create LVT 0 SLVT 0 RVT 0 macro 0]
foreach cell [get_cells *] {
  incr total
  set unit [lindex [split [get_full_name $cell] /] 0]
  if {![string match u_* $unit]} { set unit (top) }
  dict incr by_unit $unit
  set master [get_property $cell ref_name]
  switch -glob $master {
    *_ASAP7_75t_L { dict incr by_vt LVT }
    *_ASAP7_75t_SL { dict incr by_vt SLVT }
    *_ASAP7_75t_R { dict incr by_vt RVT }
    default { dict incr by_vt macro }
  }
}

set report [open $out/summary.txt w]
puts $report "cells $total"
dict for {vt count} $by_vt {
  puts $report [format "vt %-6s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
foreach unit [lsort [dict keys $by_unit]] {
  puts $report [format "unit %-20s %7d" $unit [dict get $by_unit $unit]]
}
foreach clock {clk_core clk_sw clk_shift} {
  set flops 0
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match DFF* [get_property $cell ref_name]]} { incr flops }
  }
  puts $report "flops $clock $flops"
}
if {$gating ne ""} {
  # Clock gates of synthesis, apart from the controllers' own, and the bits behind them
  set gates 0
  foreach cell [get_cells -quiet *clockgate*] {
    if {[string match ICG* [get_property $cell ref_name]]} { incr gates }
  }
  set gated 0
  set record [open $out/registers.tsv r]
  foreach line [split [read $record] \n] {
    if {[string match "*behind the clock gate*" $line]} { incr gated }
  }
  close $record
  puts $report "clock_gates $gates"
  puts $report "gated_register_bits $gated"
}
close $report
