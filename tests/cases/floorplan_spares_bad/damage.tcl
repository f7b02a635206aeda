# Deliberate faults in the spare groups of a stitched layout, one or more under each
# spares item of the floorplan check. Each damage takes a group of its own.

proc spare {block group cell} {
  set inst [$block findInst spare_${group}_$cell]
  if {$inst eq "NULL"} { error "damage: spare_${group}_$cell is not in the layout" }
  return $inst
}

proc group_cells {block group} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match spare_${group}_* [$inst getName]]} { lappend found $inst }
  }
  return $found
}

proc next_group {block groups used_name {cell tie}} {
  upvar $used_name used
  foreach group $groups {
    if {$group in $used || [$block findInst spare_${group}_$cell] eq "NULL"} { continue }
    lappend used $group
    return $group
  }
  error "damage: no group left with $cell"
}

proc damage_spares {} {
  global link_band_height row_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set groups {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^spare_([^_/]+)_tie$} $name -> group]} { lappend groups $group }
  }
  set groups [lsort $groups]
  if {[llength $groups] < 30} { error "damage: [llength $groups] spare groups, too few to damage" }
  set used {}

  # Reach: a hole around the densest 10 um square of registers above the band
  # Groups are removed out to 24 um of the square's centre, so the centre ends up more
  # than 20 um from every group left, whatever the grid's pitch.
  set core [$block getCoreArea]
  set band_top [expr {[$core yMin] + round(ceil($link_band_height / $row_height) * $row_height * $dbu)}]
  set size [expr {10 * $dbu}]
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} { continue }
    lassign [$inst getLocation] x y
    if {$y < $band_top} { continue }
    dict incr counts "[expr {$x / $size}] [expr {$y / $size}]"
  }
  set densest {}
  set most 0
  dict for {bin count} $counts {
    if {$count > $most} { set most $count; set densest $bin }
  }
  lassign $densest bin_x bin_y
  set centre_x [expr {($bin_x + 0.5) * $size}]
  set centre_y [expr {($bin_y + 0.5) * $size}]
  set radius [expr {24 * $dbu}]
  set hole {}
  foreach group $groups {
    lassign [[spare $block $group tie] getLocation] x y
    if {abs($x - $centre_x) <= $radius && abs($y - $centre_y) <= $radius} {
      lappend hole $group
      lappend used $group
      foreach inst [group_cells $block $group] { odb::dbInst_destroy $inst }
    }
  }
  puts "damage: reach, [llength $hole] groups removed around ([expr {$centre_x / $dbu}], [expr {$centre_y / $dbu}]) um: $hole"

  # Groups: one more group removed, one cell moved off its point and left unfixed
  set group [next_group $block $groups used]
  foreach inst [group_cells $block $group] { odb::dbInst_destroy $inst }
  puts "damage: groups, $group removed"
  set group [next_group $block $groups used xor2]
  set inst [spare $block $group xor2]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 6 * $dbu}] $y
  puts "damage: groups, spare_${group}_xor2 moved 6 um east and unfixed"

  # Mix: a cell dropped, a master swapped, a clk_sw flop on the clk_core root
  set group [next_group $block $groups used nand1]
  odb::dbInst_destroy [spare $block $group nand1]
  puts "damage: mix, spare_${group}_nand1 removed"
  set group [next_group $block $groups used inv0]
  [spare $block $group inv0] swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
  puts "damage: mix, spare_${group}_inv0 swapped to INVx2_ASAP7_75t_L"
  set core_group [next_group $block $groups used sdf_core]
  set core_clock [[[spare $block $core_group sdf_core] findITerm CLK] getNet]
  set group [next_group $block $groups used sdf_sw]
  set clock_pin [[spare $block $group sdf_sw] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $core_clock
  puts "damage: mix, spare_${group}_sdf_sw clocked from [$core_clock getName], the clock of spare_${core_group}_sdf_core"

  # Names: a cell name that is no spare cell, and a group that the grid does not list
  set group [next_group $block $groups used buf]
  [spare $block $group buf] rename spare_${group}_buffer
  puts "damage: names, spare_${group}_buf renamed spare_${group}_buffer"
  set group [next_group $block $groups used nor0]
  [spare $block $group nor0] rename spare_extra_nor0
  puts "damage: names, spare_${group}_nor0 renamed spare_extra_nor0"

  # Nets: an input off the tie net, SE on the tie net, a gated clock and a used output
  set scan_enable [[$block findBTerm scan_en] getNet]
  set group [next_group $block $groups used nand0]
  set pin [[spare $block $group nand0] findITerm A]
  $pin disconnect
  $pin connect $scan_enable
  puts "damage: nets, spare_${group}_nand0/A on scan_en"
  set group [next_group $block $groups used sdf_core]
  set tie_net [[[spare $block $group tie] findITerm L] getNet]
  set pin [[spare $block $group sdf_core] findITerm SE]
  $pin disconnect
  $pin connect $tie_net
  puts "damage: nets, spare_${group}_sdf_core/SE on its tie net"
  set gated ""
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_occ_* [$inst getName]]} { continue }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} { continue }
    if {$gated eq "" || [[$inst findITerm CLK] getNet] eq $core_clock} { set gated $output }
    if {[[$inst findITerm CLK] getNet] eq $core_clock} { break }
  }
  if {$gated eq ""} { error "damage: no clock gate in the layout" }
  set group [next_group $block $groups used sdf_core]
  set pin [[spare $block $group sdf_core] findITerm CLK]
  $pin disconnect
  $pin connect $gated
  puts "damage: nets, spare_${group}_sdf_core clocked from the gated net [$gated getName]"
  set group [next_group $block $groups used inv1]
  [[spare $block $group inv1] findITerm Y] connect [odb::dbNet_create $block damage_spare_output]
  puts "damage: nets, spare_${group}_inv1/Y drives damage_spare_output"

  # Nets: a function input on a tie net, a function output driving another, and a function
  # input on a spare flop's output
  set function {}
  foreach inst [$block getInsts] {
    if {[string match u_packer/* [string map {\\ ""} [$inst getName]]] && [regexp {^(AND2|OR2)x2} [[$inst getMaster] getName]]} {
      lappend function $inst
      if {[llength $function] == 3} { break }
    }
  }
  if {[llength $function] < 3} { error "damage: too few two-input gates in the packer" }
  lassign $function first second third
  set group [next_group $block $groups used tie]
  set pin [$first findITerm A]
  $pin disconnect
  $pin connect [[[spare $block $group tie] findITerm L] getNet]
  puts "damage: nets, [$first getName]/A on the tie net of $group"
  set group [next_group $block $groups used tie]
  set pin [$second findITerm Y]
  $pin disconnect
  $pin connect [[[spare $block $group tie] findITerm L] getNet]
  puts "damage: nets, [$second getName]/Y drives the tie net of $group"
  set group [next_group $block $groups used sdf_core]
  set pin [$third findITerm B]
  $pin disconnect
  $pin connect [[[spare $block $group sdf_core] findITerm QN] getNet]
  puts "damage: nets, [$third getName]/B on the output of spare_${group}_sdf_core"

  # Reach: the link band's groups removed
  set band_groups {}
  foreach group $groups {
    if {[$block findInst spare_${group}_tie] eq "NULL"} { continue }
    lassign [[spare $block $group tie] getLocation] x y
    if {$y < $band_top} {
      lappend band_groups $group
      lappend used $group
      foreach inst [group_cells $block $group] { odb::dbInst_destroy $inst }
    }
  }
  puts "damage: reach, the band's groups removed: $band_groups"
}

damage_spares
