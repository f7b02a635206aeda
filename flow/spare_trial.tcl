# Spare trial: a few groups on a placed database, each spare flop put at the end of a
# chain of its domain, so that sign-off can be tried on spares before the layout is built.
# The flop goes between the chain's last port buffer and the port, so that no net that
# the chain's last cell shares with the logic is touched.

source [file join [file dirname [info script]] spares.tcl]

set hooked 0
set hooks {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set last [[driver_of $net] getInst]
  while {[is_buffer $last]} {
    set last [[driver_of [[$last findITerm A] getNet]] getInst]
  }
  set domain [clock_domain $last]
  foreach inst [$block getInsts] {
    if {![string match spare_*_sdf_* [$inst getName]]} { continue }
    set loop [[$inst findITerm QN] getNet]
    if {[[$inst findITerm SI] getNet] ne $loop || [clock_domain $inst] ne $domain} { continue }
    set output [driver_of $net]
    set before [odb::dbNet_create $block "[$inst getName]_scan_d"]
    $output disconnect
    $output connect $before
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $before
    [$inst findITerm QN] disconnect
    [$inst findITerm QN] connect $net
    odb::dbNet_destroy $loop
    incr hooked
    dict set hooks $chain [path_of $inst]
    puts "chain $chain ($domain) ends on [$inst getName]"
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_*_sdf_* [$inst getName]] && [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "[$inst getName] found no chain of its domain"
  }
}
puts "spare flops put at chain ends: $hooked"

# The chain description gains each flop as its chain's last cell, which holds the polarity
# that scan_out had, and scan_out turns over
set handle [open $flow_dir/scan_chains.txt r]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set described {}
set chain ""
foreach line $lines {
  if {[regexp {^# chain (\d+) (\S+) cells (\d+) scan_out_inversion ([01])$} $line -> number domain cells inversion]} {
    if {$chain ne "" && [dict exists $hooks $chain]} { lappend described "$chain $last_order [dict get $hooks $chain] $last_inversion" }
    set chain $number
    if {[dict exists $hooks $chain]} {
      set last_order $cells
      set last_inversion $inversion
      set line "# chain $number $domain cells [expr {$cells + 1}] scan_out_inversion [expr {1 - $inversion}]"
    }
  }
  lappend described $line
}
if {$chain ne "" && [dict exists $hooks $chain]} { lappend described "$chain $last_order [dict get $hooks $chain] $last_inversion" }
set handle [open $flow_dir/scan_chains.txt w]
puts $handle [join $described \n]
close $handle
save_stage $spare_to {odb def}
