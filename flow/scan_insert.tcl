# Scan swap: plain flops become SDFH scan cells

source [file join [file dirname [info script]] common.tcl]

load_stage $flow_dir/2_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Keep the list before touching the netlist, since the query walks the clock nets
set candidates [scan_candidates]
foreach inst $candidates { set is_candidate($inst) 1 }
set kept {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![info exists is_candidate($inst)]} { lappend kept [path_of $inst] }
}

# Swap
# dbInst swapMaster refuses masters with more pins, so each flop is rebuilt under its own
# name. SI loops back to the cell's own QN until stitching, so that the placer feels no
# pull from scan wiring that does not exist yet.
set swapped 0
foreach inst $candidates {
  set name [$inst getName]
  set group [$inst getGroup]
  set scan_master [$db findMaster [dict get $flop_swap [[$inst getMaster] getName]]]
  set connections {}
  foreach pin {D CLK QN} {
    dict set connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_cell [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    if {$net ne "NULL"} { [$scan_cell findITerm $pin] connect $net }
  }
  [$scan_cell findITerm SE] connect $scan_enable
  if {[dict get $connections QN] ne "NULL"} {
    [$scan_cell findITerm SI] connect [dict get $connections QN]
  }
  if {$group ne "NULL"} { $group addInst $scan_cell }
  incr swapped
}

# Test enable of the clock gates that synthesis made from register enables: scan_en, so
# that every register shifts. Synthesis ties it low; the controllers' own gates keep theirs.
set gate_test_enables 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set in_controller 0
  dict for {unit clock} $clock_controllers {
    if {[string match $unit/* [path_of $inst]]} { set in_controller 1 }
  }
  if {$in_controller} { continue }
  set test_enable [$inst findITerm SE]
  set tie [driver_of [$test_enable getNet]]
  if {$tie eq "" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
    error "clock gate [path_of $inst]: its test enable is not tied low by synthesis"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gate_test_enables
}
global_connect

set report [open $flow_dir/scan_insert.rpt w]
puts $report "swapped $swapped"
puts $report "kept [llength $kept]"
puts $report "clock gate test enables on scan_en $gate_test_enables"
foreach path [lsort $kept] { puts $report "  $path" }
close $report
puts "Scan swap: $swapped flops swapped, [llength $kept] kept, $gate_test_enables clock gate test enables on scan_en"

save_stage 3_scan
