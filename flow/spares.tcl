# Spare cells: fixed groups on the grid of SPARE_GRID, placed before global placement

source [file join [file dirname [info script]] common.tcl]

# A trial takes a placed database (SPARE_FROM, SPARE_TO) and finds free sites among its cells
set spare_from [expr {[info exists ::env(SPARE_FROM)] ? $::env(SPARE_FROM) : "3_scan"}]
set spare_to [expr {[info exists ::env(SPARE_TO)] ? $::env(SPARE_TO) : "3_spares"}]
load_stage $flow_dir/$spare_from.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round($site_width * $dbu)}]
set scan_enable [[$block findBTerm scan_en] getNet]

# Root net of each domain: the one that the most ungated flops hang on
set root_use {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} { continue }
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver eq ""} { continue }
  dict for {unit clock} $clock_controllers {
    if {[string match $unit/* [path_of [$driver getInst]]]} { dict incr root_use [list $clock [$net getName]] }
  }
}
set roots {}
dict for {key count} $root_use {
  lassign $key clock name
  if {![dict exists $roots $clock] || $count > [lindex [dict get $roots $clock] 1]} {
    dict set roots $clock [list $name $count]
  }
}
foreach clock {clk_core clk_sw} {
  if {![dict exists $roots $clock]} { error "no ungated flop on $clock" }
  lassign [dict get $roots $clock] name count
  puts "root of $clock: $name ($count ungated flops)"
  dict set roots $clock [$block findNet $name]
}

# Obstacles by row height: taps and anything placed before
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc row_at {x y width} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} { return $row }
  }
  return ""
}

proc free {x y width} {
  global taken
  if {![dict exists $taken $y]} { return 1 }
  foreach span [dict get $taken $y] {
    lassign $span x1 x2
    if {$x < $x2 && $x1 < $x + $width} { return 0 }
  }
  return 1
}

# Flops, tie, inverters and buffer go on the grid point's row and the gates on the row
# above, left to right. Where a row is cut by a macro or taken, the nearest free site
# eastward on any of the rows around the point serves.
proc place_cell {inst x_start y_rows} {
  global site taken
  set width [[$inst getMaster] getWidth]
  for {set step 0} {$step < 400} {incr step} {
    foreach y $y_rows {
      set x [expr {$x_start + $step * $site}]
      set row [row_at $x $y $width]
      if {$row eq "" || ![free $x $y $width]} { continue }
      set origin [[$row getBBox] xMin]
      set x [expr {$origin + (($x - $origin) / $site) * $site}]
      if {![free $x $y $width]} { continue }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $width}]]
      return
    }
  }
  error "no free site near [format %.2f [expr {$x_start / 1000.0}]] for [$inst getName]"
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  $iterm connect $net
}

# Groups
set grid [open $::env(SPARE_GRID) r]
set groups 0
set flops {clk_core 0 clk_sw 0}
set row_pitch [expr {round($row_height * $dbu)}]
set core_bottom [[$block getCoreArea] yMin]
while {[gets $grid line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} { continue }
  lassign [split $line \t] group x_um y_um region domains
  set cells [list tie $spare_tie {*}$spare_cells]
  foreach domain [split $domains ,] {
    lappend cells [dict get {clk_core sdf_core clk_sw sdf_sw} $domain] $spare_flop
  }

  set row [expr {round(($y_um * $dbu - $core_bottom) / $row_pitch)}]
  set y_rows {}
  foreach offset {0 1 -1 2 -2 3} { lappend y_rows [expr {$core_bottom + ($row + $offset) * $row_pitch}] }
  set x_start [expr {round(($x_um - 1.75) * $dbu)}]

  set tie_net [odb::dbNet_create $block spare_${group}_low]
  set untouchable {}
  foreach {cell master_name} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no cell $master_name" }
    set inst [odb::dbInst_create $block $master spare_${group}_$cell]
    if {[regexp {^(tie|inv|buf|sdf)} $cell]} {
      place_cell $inst $x_start $y_rows
    } else {
      place_cell $inst $x_start [lrange $y_rows 1 end]
    }
    if {$cell eq "tie"} {
      connect $inst L $tie_net
    } elseif {[string match sdf_* $cell]} {
      set domain [expr {$cell eq "sdf_core" ? "clk_core" : "clk_sw"}]
      connect $inst D $tie_net
      connect $inst SE $scan_enable
      set output [odb::dbNet_create $block "[$inst getName]_scan_q"]
      connect $inst QN $output
      connect $inst SI $output
      connect $inst CLK [dict get $roots $domain]
      dict incr flops $domain
    } else {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          connect $inst [$mterm getName] $tie_net
        }
      }
    }
    if {![string match sdf_* $cell]} { lappend untouchable $inst }
  }

  # Repair must leave the spare gates and their tie alone. The flops stay free, since the
  # tree builder connects their clock pins and the stitch their scan pins.
  foreach inst $untouchable { $inst setDoNotTouch 1 }
  $tie_net setDoNotTouch 1
  incr groups
}
close $grid

# Groups in the link band join the fence they stand in
set fenced 0
foreach region [$block getRegions] {
  set fence [$block findGroup [$region getName]]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} { continue }
    lassign [$inst getLocation] x y
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $fence addInst $inst
        incr fenced
      }
    }
  }
}
puts "Spare groups $groups, flops $flops, cells in band fences $fenced"

# As with the other scan cells, SI loops back to the flop's own QN until the stitch, and
# the new cells join the supplies
global_connect

save_stage $spare_to {odb def}
