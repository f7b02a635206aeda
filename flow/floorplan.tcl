# Floorplan: outline, macros, link band, pins and taps

source [file join [file dirname [info script]] common.tcl]

read_views
read_timing_libraries
read_verilog $::env(NETLIST)
link_design $design_name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area, with every future scan flop counted at its SDFH size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_flops [scan_candidates]
foreach inst $scan_flops {
  set master [$inst getMaster]
  set scan_master [[ord::get_db] findMaster [dict get $flop_swap [$master getName]]]
  set delta [expr {([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $delta}]
}

# Outline. The die is 1.6 wide to 1 high and the core is the die less a fixed margin.
# The height is rounded up to whole rows, and the width then to the nearest site.
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set b [expr {-2.0 * $core_margin * ($die_aspect + 1.0)}]
set c [expr {4.0 * $core_margin * $core_margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $die_aspect * $c)) / (2.0 * $die_aspect)}]
set core_height [expr {ceil(($die_height - 2.0 * $core_margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $core_margin}]
set core_width [expr {round(($die_aspect * $die_height - 2.0 * $core_margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $core_margin}]
if {[info exists frozen_die]} {
  puts [format "outline from utilization %.3f x %.3f um, frozen %s" $die_width $die_height $frozen_die]
  lassign $frozen_die die_width die_height
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set band_top [expr {$core_bottom + ceil($link_band_height / $row_height) * $row_height}]

# Macros
# Each macro sits on the M4/M5 track grid, so that its M4 pins line up with the tracks.
proc place_block {path x y orient} {
  global block dbu macro_halo
  set inst [find_macro $path]
  set grid [expr {round(0.048 * $dbu)}]
  set x [expr {int(round($x * $dbu) / $grid) * $grid}]
  set y [expr {int(round($y * $dbu) / $grid) * $grid}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  return $inst
}

proc macro_size {path} {
  global dbu
  set master [[find_macro $path] getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

lassign [macro_size u_containers/u_bank0/u_macro] bank_width bank_height
lassign [macro_size u_lookup/u_way0/u_macro] way_width way_height
lassign [macro_size u_ingress_fifo/u_low/u_macro] fifo_width fifo_height

# Container banks stand side by side at the east end, on the link band. Bank 0 keeps its
# pins on the west edge, bank 1 is mirrored, and both face the one channel between them.
set bank_y [expr {$band_top + $macro_halo}]
set bank0_x [expr {$core_right - $bank_width}]
set bank1_x [expr {$bank0_x - $bank_channel_width - $bank_width}]
place_block u_containers/u_bank0/u_macro $bank0_x $bank_y R0
place_block u_containers/u_bank1/u_macro $bank1_x $bank_y MY

# Ingress FIFO in the north-west corner, pins toward the unpacker
set fifo_high_y [expr {$core_top - $fifo_height}]
set fifo_low_y [expr {$fifo_high_y - 2.0 * $macro_halo - $fifo_height}]
place_block u_ingress_fifo/u_high/u_macro $core_left $fifo_high_y MY
place_block u_ingress_fifo/u_low/u_macro $core_left $fifo_low_y MY

# Route ways along the north edge, east of the ingress channel, pins facing east
set way0_x [expr {$core_left + $fifo_width + $ingress_channel_width}]
set way1_x [expr {$way0_x + $way_width + $way_channel_width}]
set way_y [expr {$core_top - $way_height}]
place_block u_lookup/u_way0/u_macro $way0_x $way_y MY
place_block u_lookup/u_way1/u_macro $way1_x $way_y MY

# Rule store in the middle of the engine area, pins facing the container logic
set rules_x [expr {($core_left + $core_right - $way_width) / 2.0}]
set rules_y [expr {($band_top + $core_top - $way_height) / 2.0}]
place_block u_packer/u_rules/u_macro $rules_x $rules_y MY

# Egress FIFO west of the banks, under the m_axis pins, pins facing the banks
set egress_x [expr {$bank1_x - $egress_channel_width - $fifo_width}]
place_block u_egress_fifo/u_high/u_macro $egress_x $fifo_high_y MY
place_block u_egress_fifo/u_low/u_macro $egress_x $fifo_low_y MY

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Link band
# Three exclusive fences tile the band: link stage 1 of the data and stage 2 of the credits
# against the west edge, the mirror image against the east edge, and between them the
# link's cells that touch no port, the clock controllers and the reset synchronizers.
# Engine cells can enter none of them.
proc link_side {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && ![$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match noc_w_* [$bterm getName]]} { return west }
        if {[string match noc_e_* [$bterm getName]]} { return east }
      }
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other ne $inst && [is_buffer $other]} {
          foreach pin [$other getITerms] {
            if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
              lappend next [$pin getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return middle
}

proc make_fence {name boxes} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  return [odb::dbGroup_create $region $name]
}

set west_x [expr {$core_left + $link_stage_width}]
set east_x [expr {$core_right - $link_stage_width}]
set fences [dict create \
  west [make_fence link_west [list [list $core_left $core_bottom $west_x $band_top]]] \
  east [make_fence link_east [list [list $east_x $core_bottom $core_right $band_top]]] \
  middle [make_fence link_middle [list [list $west_x $core_bottom $east_x $band_top]]]]

set band_units {u_occ_core u_occ_sw u_rst_core_sync u_rst_sw_sync u_rst_sw_to_core u_rst_core_to_sw}
set fenced {west 0 east 0 middle 0}
foreach inst [$block getInsts] {
  set path [path_of $inst]
  set unit [lindex [split $path /] 0]
  if {$unit eq "u_link"} {
    set side [link_side $inst]
  } elseif {$unit in $band_units} {
    set side middle
  } elseif {![string match u_* $unit] && [is_buffer $inst]} {
    set side [link_side $inst]
    if {$side eq "middle"} { continue }
  } else {
    continue
  }
  [dict get $fences $side] addInst $inst
  dict incr fenced $side
}
puts "Link band fences: $fenced"

# Pins
# A layout that keeps another's abstract copies its pins, each on the same layer with the
# same shape and place (FLOORPLAN_PINS_DEF).
proc copy_pins {def_file} {
  set handle [open $def_file r]
  set text [read $handle]
  close $handle
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
  set section [lindex [regexp -inline {\nPINS \d+ ;(.*?)\nEND PINS} $text] 1]
  set copied 0
  foreach entry [split [string map {"\n    - " "\x01"} $section] \x01] {
    if {![regexp {^(\S+) \+ NET .*\+ USE SIGNAL} $entry -> name]} { continue }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
      $entry -> layer x1 y1 x2 y2 x y]} {
      error "pin $name: no shape and place in $def_file"
    }
    set centre_x [expr {($x + ($x1 + $x2) / 2.0) / $units}]
    set centre_y [expr {($y + ($y1 + $y2) / 2.0) / $units}]
    place_pin -pin_name [string map {\\ ""} $name] -layer $layer -location [list $centre_x $centre_y] \
      -pin_size [list [expr {($x2 - $x1) / double($units)}] [expr {($y2 - $y1) / double($units)}]]
    foreach bpin [[[ord::get_db_block] findBTerm [string map {\\ ""} $name]] getBPins] {
      $bpin setPlacementStatus PLACED
    }
    incr copied
  }
  puts "Pins copied from $def_file: $copied"
  return $copied
}

if {[info exists ::env(FLOORPLAN_PINS_DEF)] && $::env(FLOORPLAN_PINS_DEF) ne ""} {
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
  }
  if {[copy_pins $::env(FLOORPLAN_PINS_DEF)] != $signal_ports} {
    error "$::env(FLOORPLAN_PINS_DEF) does not place every one of the $signal_ports ports"
  }
} else {
  # The link pins go one M4 track apart from the bottom of the band, data first, then credits,
  # with each east pin at the height of the west pin of the same index.
  set m4_pitch 0.048
  set pin_y [expr {0.012 + ceil(($core_bottom + 0.1 - 0.012) / $m4_pitch) * $m4_pitch}]
  set link_pins {}
  for {set i 0} {$i < 576} {incr i} { lappend link_pins "noc_w_data\[$i\]" "noc_e_data\[$i\]" }
  for {set i 0} {$i < 16} {incr i} { lappend link_pins "noc_w_credit\[$i\]" "noc_e_credit\[$i\]" }
  foreach {west east} $link_pins {
    place_pin -pin_name $west -layer $pin_layer_horizontal -location [list 0.096 $pin_y] \
      -pin_size {0.192 0.024} -force_to_die_boundary
    place_pin -pin_name $east -layer $pin_layer_horizontal -location [list [expr {$die_width - 0.096}] $pin_y] \
      -pin_size {0.192 0.024} -force_to_die_boundary
    set pin_y [expr {$pin_y + $m4_pitch}]
  }
  if {$pin_y > $band_top} {
    error "link pins reach [format %.2f $pin_y] um, above the band top at [format %.2f $band_top] um"
  }

  proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
      foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
      }
    }
    return [lsort -dictionary $names]
  }

  set half [expr {$die_width / 2.0}]
  set_io_pin_constraint -pin_names [port_names {s_axis_*}] -region top:0-$half -group -order
  set_io_pin_constraint -pin_names [port_names {m_axis_*}] -region top:$half-$die_width -group -order
  set test_left [expr {$half - $test_pin_span / 2.0}]
  set test_right [expr {$half + $test_pin_span / 2.0}]
  set_io_pin_constraint -pin_names [port_names {clk_* rst_* test_* scan_*}] -region bottom:$test_left-$test_right
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
}

# Report, on the core as built, which the frozen outline sets
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_area [expr {$core_width * $core_height}]
set report [open $flow_dir/floorplan.rpt w]
puts $report "die_width_um [format %.3f $die_width]"
puts $report "die_height_um [format %.3f $die_height]"
puts $report "core_width_um [format %.3f $core_width]"
puts $report "core_height_um [format %.3f $core_height]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "scan_flops [llength $scan_flops]"
puts $report "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
puts $report "band_top_um [format %.3f $band_top]"
close $report
puts [exec cat $flow_dir/floorplan.rpt]

save_stage 1_floorplan {odb def}
