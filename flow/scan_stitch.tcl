# Scan stitch: 16 chains by location, each within one clock domain

source [file join [file dirname [info script]] common.tcl]

load_stage $flow_dir/4_gpl.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $flop_swap]

# Scan cells by domain
set cells {clk_core {} clk_sw {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} { continue }
  set domain [clock_domain $inst]
  if {![dict exists $cells $domain]} {
    error "scan cell [path_of $inst] has no clock controller behind its clock"
  }
  dict lappend cells $domain $inst
}
set core_count [llength [dict get $cells clk_core]]
set sw_count [llength [dict get $cells clk_sw]]

# Chains per domain: the split that gives the shortest longest chain
set best_length 0
for {set sw_chains 1} {$sw_chains < $scan_chain_count} {incr sw_chains} {
  set core_chains [expr {$scan_chain_count - $sw_chains}]
  set length [expr {max(($core_count + $core_chains - 1) / $core_chains, ($sw_count + $sw_chains - 1) / $sw_chains)}]
  if {$best_length == 0 || $length < $best_length} {
    set best_length $length
    set split [dict create clk_core $core_chains clk_sw $sw_chains]
  }
}
puts "Scan cells: clk_core $core_count, clk_sw $sw_count, chains $split"

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

# Order within one strip of cells. The chain climbs the west half of the strip in bands,
# snaking east and west, and comes down the east half, so both of its ends lie at the
# south edge beside the scan ports.
proc strip_order {insts} {
  global scan_band_height dbu
  set band [expr {round($scan_band_height * $dbu)}]
  set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[location $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    set keyed {}
    foreach entry $part {
      lassign $entry inst x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 == 0 ? $x : -$x}]
      lappend keyed [list $inst $row $along]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 [expr {$direction eq "up" ? "-increasing" : "-decreasing"}] $keyed]
    foreach entry $keyed { lappend order [lindex $entry 0] }
  }
  return $order
}

# Order by clock gate (SCAN_ORDER=gate): the registers behind one gate follow each other,
# and a chain visits each gate's cluster once, because a shift path between two gates'
# branches misses hold far more often than one inside a branch. Registers on the
# ungated tree form clusters by tile. Each cluster is climbed or descended with the
# strip, so the chain still starts and ends at the south edge.
set scan_order [expr {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) ne "" ? $::env(SCAN_ORDER) : "location"}]
if {$scan_order ni {location gate}} { error "SCAN_ORDER must be location or gate, not $scan_order" }
set ungated_tile [expr {round(2 * $scan_band_height * $dbu)}]

proc snake {entries direction} {
  global scan_band_height dbu
  set band [expr {round($scan_band_height * $dbu)}]
  set keyed {}
  foreach entry $entries {
    lassign $entry item x y
    set row [expr {$y / $band}]
    lappend keyed [list $item $row [expr {$row % 2 == 0 ? $x : -$x}]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 [expr {$direction eq "up" ? "-increasing" : "-decreasing"}] $keyed]
  lmap entry $keyed { lindex $entry 0 }
}

proc cluster_of {inst} {
  global ungated_tile
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver ne ""} {
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]] && ![string match u_occ_* [path_of $source]]} {
      return [$source getName]
    }
  }
  lassign [location $inst] x y
  return "ungated [expr {$x / $ungated_tile}] [expr {$y / $ungated_tile}]"
}

proc centres {insts} {
  set members {}
  foreach inst $insts { dict lappend members [cluster_of $inst] $inst }
  set centres {}
  dict for {key cells} $members {
    set sum_x 0
    set sum_y 0
    foreach inst $cells {
      lassign [location $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    dict set centres $key [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
  }
  list $members $centres
}

proc gate_order {insts} {
  lassign [centres $insts] members centres
  set by_x [lsort -integer -index 1 [lmap {key centre} $centres { list $key {*}$centre }]]

  # The strip is halved at the widest gap between clusters that leaves each half between
  # 30% and 70% of its cells, so a strip of two separate areas (the clk_sw strip, with the
  # ingress and the egress FIFO) climbs one and descends the other instead of crossing
  set total [llength $insts]
  set count 0
  set split 0
  set widest -1
  for {set index 0} {$index < [llength $by_x] - 1} {incr index} {
    incr count [llength [dict get $members [lindex $by_x $index 0]]]
    if {$count < 0.3 * $total || $count > 0.7 * $total} { continue }
    set gap [expr {[lindex $by_x [expr {$index + 1}] 1] - [lindex $by_x $index 1]}]
    if {$gap > $widest} {
      set widest $gap
      set split [expr {$index + 1}]
    }
  }
  if {$split == 0} {
    set count 0
    foreach entry $by_x {
      if {$count >= $total / 2} { break }
      incr count [llength [dict get $members [lindex $entry 0]]]
      incr split
    }
  }
  set west [lrange $by_x 0 [expr {$split - 1}]]
  set east [lrange $by_x $split end]
  set order {}
  foreach part [list $west $east] direction {up down} {
    foreach key [snake $part $direction] {
      set cells [lmap inst [dict get $members $key] { list $inst {*}[location $inst] }]
      lappend order {*}[snake $cells $direction]
    }
  }
  return $order
}

# Chains: equal strips by x inside each domain, whole clusters kept together in gate order
set chains {}
dict for {domain insts} $cells {
  set count [dict get $split $domain]
  if {$scan_order eq "gate"} {
    lassign [centres $insts] members centres
    set keyed {}
    dict for {key cluster} $members {
      set centre_x [lindex [dict get $centres $key] 0]
      foreach inst $cluster { lappend keyed [list $inst $centre_x [lindex [location $inst] 0] $key] }
    }
    set keyed [lsort -index 3 [lsort -integer -index 2 $keyed]]
    set sorted [lmap entry [lsort -integer -index 1 $keyed] { lindex $entry 0 }]
  } else {
    set sorted [lmap entry [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[location $inst] }]] { lindex $entry 0 }]
  }
  set total [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set strip [lrange $sorted $first $last]
    set members [expr {$scan_order eq "gate" ? [gate_order $strip] : [strip_order $strip]}]
    set sum 0
    foreach inst $members { incr sum [lindex [location $inst] 0] }
    lappend chains [list [expr {$sum / [llength $members]}] $domain $members]
  }
}
set chains [lsort -integer -index 0 $chains]

# Ports in the order of the scan_in pins along the south edge
set ports {}
for {set i 0} {$i < $scan_chain_count} {incr i} {
  set pin [$block findBTerm "scan_in\[$i\]"]
  lappend ports [list $i [[$pin getBBox] xMin]]
}
set ports [lmap entry [lsort -integer -index 1 $ports] { lindex $entry 0 }]

proc output_net {inst} {
  global block
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

proc port_net {name} {
  global block
  set pin [$block findBTerm $name]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $pin connect $net
  }
  return $net
}

# Stitch
# SDFH has only QN, so every cell passes its neighbour the complement of what it holds.
# scan_out was tied low in the RTL: its constant net loses the port and goes if it drives
# nothing else.
set description [open $flow_dir/scan_chains.txt w]
puts $description "# mirandela_pre scan chains, stitched [expr {$scan_order eq "gate" ? "by clock gate" : "by location"}] after global placement"
puts $description "# Columns: chain, order from scan_in, cell, inversion. Inversion 1 means the cell holds"
puts $description "# the complement of the bit shifted in at scan_in, because each SDFH passes on its QN."
set lengths {}
foreach chain $chains port $ports {
  lassign $chain mean_x domain members
  set length [llength $members]
  puts $description "# chain $port $domain cells $length scan_out_inversion [expr {$length % 2}]"
  set net [port_net "scan_in\[$port\]"]
  set order 0
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    puts $description "$port $order [path_of $inst] [expr {$order % 2}]"
    set net [output_net $inst]
    incr order
  }

  set scan_output [$block findBTerm "scan_out\[$port\]"]
  set tied [$scan_output getNet]
  if {$tied ne "NULL"} {
    $scan_output disconnect
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  $scan_output connect $net
  dict lappend lengths $domain $length
}
close $description

# Balance inside each domain
dict for {domain counts} $lengths {
  set longest [tcl::mathfunc::max {*}$counts]
  set shortest [tcl::mathfunc::min {*}$counts]
  puts "Chains on $domain: [llength $counts], $shortest to $longest cells"
  if {$longest > (1.0 + $scan_balance_limit) * $shortest} {
    error "chains on $domain are out of balance: $shortest to $longest cells"
  }
}

save_stage 5_stitch {odb def v}
