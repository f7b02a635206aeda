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
global_connect

set report [open $flow_dir/scan_insert.rpt w]
puts $report "swapped $swapped"
puts $report "kept [llength $kept]"
foreach path [lsort $kept] { puts $report "  $path" }
close $report
puts "Scan swap: $swapped flops swapped, [llength $kept] kept"

save_stage 3_scan
