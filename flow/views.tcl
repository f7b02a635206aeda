# Timing model of one mode at one corner, and the abstract once

source [file join [file dirname [info script]] common.tcl]

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
read_timing_libraries $corner
read_db $flow_dir/final.odb
source $platform_dir/setRC.tcl
read_spef $flow_dir/final.spef

# The model's constraints have no set_driving_cell. A driving cell would be counted into
# every arc of the model, and the top adds its own.
read_sdc $views_dir/${design_name}_${mode}_model.sdc
write_timing_model -library_name ${design_name}_${mode}_$corner -cell_name $design_name \
  $views_dir/${design_name}_${mode}_$corner.lib

# Abstract, once
if {$mode eq "func" && $corner eq "slow"} {
  # Every occupied layer is obstructed over the whole die, so no top-level wire crosses the
  # block. The signal pins stay reachable under that cover, as they are on the kit's SRAMs.
  set lef_file $views_dir/$design_name.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # M9 carries the supply pins, and a top strap dropped onto one would short to a die-wide
  # obstruction. M9 stays obstructed only outside the strap columns, each kept clear by the
  # layer's spacing next to the strap, which leaves no track between two straps.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set m9 [[ord::get_db_tech] findLayer M9]
  set columns {}
  foreach supply {VDD VSS} {
    foreach bpin [[$block findBTerm $supply] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $m9} { continue }
        set clearance [$m9 getSpacing [$box getDX] [$box getDY]]
        lappend columns [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
  if {![llength $columns]} { error "no supply pin on M9" }

  set rects {}
  set left [$die xMin]
  foreach column [lsort -integer -index 0 $columns] {
    lassign $column low high
    if {$low > $left} { lappend rects [list $left $low] }
    set left [expr {max($left, $high)}]
  }
  if {$left < [$die xMax]} { lappend rects [list $left [$die xMax]] }

  set micron [expr {1.0 / $dbu}]
  set bottom [format %.3f [expr {[$die yMin] * $micron}]]
  set top [format %.3f [expr {[$die yMax] * $micron}]]
  set obstruction "    LAYER M9 ;\n"
  foreach rect $rects {
    lassign $rect low high
    append obstruction [format "     RECT  %.3f %s %.3f %s ;\n" \
      [expr {$low * $micron}] $bottom [expr {$high * $micron}] $top]
  }

  # The tool's M9 obstruction must be the die alone before it is replaced
  set file [open $lef_file]
  set lef [read $file]
  close $file
  set obs_start [string first "\n  OBS\n" $lef]
  set pattern {\n    LAYER M9 ;\n     RECT  (\S+) (\S+) (\S+) (\S+) ;\n(?=    LAYER|  END)}
  if {$obs_start < 0 || ![regexp -start $obs_start -indices $pattern $lef found x1 y1 x2 y2]} {
    error "no M9 obstruction in $lef_file"
  }
  foreach index [list $x1 $y1 $x2 $y2] edge [list xMin yMin xMax yMax] {
    if {abs([string range $lef {*}$index] - [$die $edge] * $micron) > $micron} {
      error "the M9 obstruction of $lef_file is not the die"
    }
  }
  set file [open $lef_file w]
  puts -nonewline $file [string replace $lef [expr {[lindex $found 0] + 1}] [lindex $found 1] $obstruction]
  close $file
  puts "M9 obstruction: [llength $rects] rectangles beside [llength $columns] supply straps"
}
