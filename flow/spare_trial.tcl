# Spare trial: a few groups on a placed database, each spare flop put at the end of a
# chain of its domain, so that sign-off can be tried on spares before the layout is built.
# The flop goes between the chain's last port buffer and the port, so that no net that
# the chain's last cell shares with the logic is touched.

source [file join [file dirname [info script]] spares.tcl]

set hooked 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set last [[driver_of $net] getInst]
  while {[is_buffer $last]} {
    set last [[driver_of [[$last findITerm A] getNet]] getInst]
  }
  set domain [clock_domain $last]
  foreach inst [$block getInsts] {
    if {![string match spare_*_sdf_* [$inst getName]] || [[$inst findITerm SI] getNet] ne "NULL"} { continue }
    if {[clock_domain $inst] ne $domain} { continue }
    set output [driver_of $net]
    set before [odb::dbNet_create $block "[$inst getName]_scan_d"]
    $output disconnect
    $output connect $before
    [$inst findITerm SI] connect $before
    [$inst findITerm QN] connect $net
    incr hooked
    puts "chain $chain ($domain) ends on [$inst getName]"
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_*_sdf_* [$inst getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "[$inst getName] found no chain of its domain"
  }
}
puts "spare flops put at chain ends: $hooked"
save_stage $spare_to {odb def}
