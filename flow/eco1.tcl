# ECO 1 on the release 1.0 routed database: the logic patch of read-and-clear,
# timing repair, incremental routing of what changed, fill

source [file join [file dirname [info script]] common.tcl]

# The tool set may give its own hold repair
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }
if {[info procs repair_hold] eq ""} {
  proc repair_hold {margin} { repair_timing -hold -hold_margin $margin }
}

set eco_dir $::env(ECO_DIR)
set start_dir $::env(ECO_START_DIR)
set ::clock_tree_built 1
load_stage $start_dir/final.odb {slow fast}
read_spef -corner slow $start_dir/final.spef
read_spef -corner fast $start_dir/final.spef
read_sdc $::env(FLOW_SDC)
set flow_dir $eco_dir
stage_timing_report eco1_before {slow fast}

set block [ord::get_db_block]
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# Patch edits
# Each new cell starts on the spot of the register that it serves, so the
# legalizer puts it in the nearest free sites of its unit.
# Flat names keep their hierarchy characters escaped, as the release
# database's own names do, so that DEF, SPEF and netlist name them alike.
proc eco_name {name} {
  string map {/ \\/ [ \\[ ] \\]} $name
}

proc eco_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [eco_name $name]]
  if {$inst eq "NULL"} { set inst [$block findInst $name] }
  return $inst
}

proc eco_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [eco_name $name]]
  if {$net eq "NULL"} { set net [$block findNet $name] }
  return $net
}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] [eco_name $name]
}

proc eco_cell {name master_name x y pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "ECO: no master $master_name" }
  set inst [odb::dbInst_create $block $master [eco_name $name]]
  $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $pins {
    eco_connect $name $pin $net_name
  }
}

proc eco_connect {inst_name pin net_name} {
  set inst [eco_find_inst $inst_name]
  if {$inst eq "NULL"} { error "ECO: no instance $inst_name" }
  set net [eco_find_net $net_name]
  if {$net eq "NULL"} { error "ECO: no net $net_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "ECO: no pin $inst_name/$pin" }
  if {[$iterm getNet] ne "NULL"} {
    dict set ::eco_changed_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::eco_changed_nets [$net getName] 1
}

# An added register joins the clock net of a register of its own bus, so it
# hangs on the same leaf of the tree.
proc eco_clock_like {inst_name neighbour_name} {
  set neighbour [eco_find_inst $neighbour_name]
  set clock [[$neighbour findITerm CLK] getNet]
  [[eco_find_inst $inst_name] findITerm CLK] connect $clock
}

proc eco_sweep {inst_name} {
  set inst [eco_find_inst $inst_name]
  if {$inst eq "NULL"} { error "ECO: no instance $inst_name to sweep" }
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
    } else {
      dict set ::eco_changed_nets [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
  }
}

set ::eco_changed_nets {}
source $::env(ECO_PATCH)
global_connect
puts "ECO patch applied: [llength [$block getInsts]] instances"
stage_timing_report eco1_patched {slow fast}

# Timing repair with the release flow's margins. The old cells are untouchable,
# so the repair sizes only new cells, moves no cell, and the clock tree is
# left alone. It adds no buffers: the patch's own gates are placed and sized
# to meet timing, and a buffer here would be a cell outside the patch.
set old_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]]} { lappend old_insts [$inst getName] }
}
set_dont_touch [get_cells $old_insts]
repair_timing -setup -setup_margin $setup_margin -sequence "size" -skip_last_gasp
repair_hold $eco_hold_margin
unset_dont_touch [get_cells $old_insts]

stage_timing_report eco1_repaired {slow fast}

# Legalize the new cells, with every old one locked
foreach inst [$block getInsts] {
  if {![dict exists $old_cells [$inst getName]]} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
adopt_fenced_cells
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  if {[dict exists $old_cells $name]} {
    set before [dict get $old_cells $name]
    if {[lrange $before 1 2] eq [$inst getLocation]} { continue }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
  }
}

# Nets whose pins changed in the patch, besides those of new and moved cells
foreach name [dict keys $::eco_changed_nets] {
  if {[$block findNet $name] ne "NULL"} { dict set touched $name 1 }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# Route the patch's nets with every other net held as a special net, which
# keeps its wires, so that the router makes room only among the patch's own
# nets. Where the held wires leave no way into a new cell's pins, that cell
# moves to other free sites and its nets are routed again.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $touched [$net getName]]} { continue }
  $net setSpecial
  lappend held $net
}
detailed_route -output_drc $eco_dir/eco1_drc.rpt -droute_end_iter $route_iterations -verbose 1

proc eco_markers {path} {
  set boxes {}
  if {![file exists $path]} { return $boxes }
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  close $handle
  return $boxes
}

for {set round 0} {$round < 3} {incr round} {
  set markers [eco_markers $eco_dir/eco1_drc.rpt]
  if {![llength $markers]} { break }
  set movers {}
  foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} { continue }
    set box [$inst getBBox]
    set x1 [expr {[$block dbuToMicrons [$box xMin]] - 0.3}]
    set y1 [expr {[$block dbuToMicrons [$box yMin]] - 0.3}]
    set x2 [expr {[$block dbuToMicrons [$box xMax]] + 0.3}]
    set y2 [expr {[$block dbuToMicrons [$box yMax]] + 0.3}]
    foreach marker $markers {
      lassign $marker marker_x1 marker_y1 marker_x2 marker_y2
      if {$marker_x2 >= $x1 && $marker_x1 <= $x2 && $marker_y2 >= $y1 && $marker_y1 <= $y2} {
        lappend movers $inst
        break
      }
    }
  }
  puts "ECO route round $round: [llength $markers] violations, moving [lmap inst $movers {$inst getName}]"
  if {![llength $movers]} { break }

  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental
  set blockages {}
  foreach inst $movers {
    set box [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $movers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  global_route -end_incremental
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  detailed_route -output_drc $eco_dir/eco1_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
foreach net $held { $net clearSpecial }

# Anything the held route left is mended with every net free
detailed_route -output_drc $eco_dir/eco1_drc.rpt -droute_end_iter $route_iterations -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
read_sdc $::env(FLOW_SDC)

# What the patch's gates leave is taken by threshold swaps of old cells. A
# swap keeps the footprint and pins, and after the route the layout tool
# keeps its wires too (inside an incremental session it would take them off).
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *FILLER* [[$inst getMaster] getName]]} { continue }
  if {![dict exists $old_cells $name]} {
    incr added
    continue
  }
  set before [dict get $old_cells $name]
  if {[lindex $before 0] ne [[$inst getMaster] getName]} { incr resized }
  if {[lrange $before 1 2] ne [$inst getLocation]} { incr moved }
}
set removed 0
dict for {name entry} $old_cells {
  if {[$block findInst $name] eq "NULL" && ![string match *FILLER* [lindex $entry 0]]} { incr removed }
}
set report [open $eco_dir/eco1_changes.txt w]
puts $report "cells added $added"
puts $report "cells removed $removed"
puts $report "cells resized $resized"
puts $report "cells moved $moved"
puts $report "nets with new or changed pins [dict size $touched]"
close $report
puts [exec cat $eco_dir/eco1_changes.txt]

save_stage final {odb def v}
stage_timing_report final {slow fast}
report_design_area
