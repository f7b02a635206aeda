# Clock report of one mode: insertion, skew, port registers and clock-pin slew

source [file join [file dirname [info script]] common.tcl]

set mode $::env(CLOCK_MODE)
set stage $::env(CLOCK_STAGE)
read_timing_libraries {slow typical}
read_db $flow_dir/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[file exists $flow_dir/$stage.spef]} {
  read_spef $flow_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

# Early and late arrival of the rising clock edge at a pin, in ps
proc arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc slew_at {pin corner} {
  with_output_to_variable text { report_slews -scenes $corner -digits 3 $pin }
  set worst 0.0
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# Registers at ports
# The stream and link registers that an input reaches or that drive an output. Test and
# scan ports are bounded by set_max_delay in the functional modes and are left out.
set functional_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready noc_w_data[*] noc_e_credit[*]}]
set functional_outputs [get_ports {s_axis_tready m_axis_* noc_e_data[*] noc_w_credit[*]}]
set port_registers {}
foreach pin [get_fanout -from $functional_inputs -flat -endpoints_only] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to $functional_outputs -flat -startpoints_only] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

# Flops by domain, the controllers' own flops left out
set clocks [expr {$mode eq "shift" ? {clk_shift} : {clk_core clk_sw}}]
set report [open $flow_dir/clock_${mode}.rpt w]
set latency_table [open $flow_dir/clock_${mode}.tsv w]
puts $report "Clock report, mode $mode, stage $stage, SS with derates (latency) and TT (slew)"
foreach domain {clk_core clk_sw} {
  set clock [expr {$mode eq "shift" ? "clk_shift" : $domain}]
  set latencies {}
  set slews {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flop $inst]} { continue }
    if {[clock_domain $inst] ne $domain} { continue }
    set name [get_full_name [get_cells [$inst getName]]]
    set pin "$name/CLK"
    set times [arrival $pin $clock slow]
    if {![llength $times]} { continue }
    lassign $times early late
    lappend latencies [list $name $early $late [expr {($early + $late) / 2.0}]]
    puts $latency_table "$name\t$early\t$late"
    lappend slews [slew_at $pin typical]
  }
  set count [llength $latencies]
  if {$count == 0} {
    puts $report "$domain: no register sees $clock"
    continue
  }
  set middles [lmap entry $latencies { lindex $entry 3 }]
  set lates [lmap entry $latencies { lindex $entry 2 }]
  set mean [expr {[tcl::mathop::+ {*}$middles] / $count}]
  set port_offset 0.0
  set port_count 0
  foreach entry $latencies {
    if {![dict exists $port_registers [lindex $entry 0]]} { continue }
    set port_offset [expr {max($port_offset, abs([lindex $entry 3] - $mean))}]
    incr port_count
  }
  puts $report [format "%-8s on %-9s registers %6d  insertion late max %6.1f ps  mean %6.1f ps  skew %5.1f ps  port registers %4d within %5.1f ps of the mean  clock-pin slew TT max %5.1f ps" \
    $domain $clock $count [tcl::mathfunc::max {*}$lates] $mean \
    [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}] \
    $port_count $port_offset [tcl::mathfunc::max {*}$slews]]
}
close $report
close $latency_table
puts [exec cat $flow_dir/clock_${mode}.rpt]
