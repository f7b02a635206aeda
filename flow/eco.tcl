# ECO on the routed database: hold and setup repair on extracted wires, rerouting what changed

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $flow_dir/10_route.odb {slow fast}
read_spef -corner slow $flow_dir/10_route.spef
read_spef -corner fast $flow_dir/10_route.spef
read_sdc $::env(FLOW_SDC)
stage_timing_report eco_before {slow fast}

# Repair
# Cells that the repair leaves alone are locked while the new and resized ones are
# legalized. The wires of every net on a new, resized or moved cell are then taken off,
# so that the router draws them again from the new guides.
set block [ord::get_db_block]
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells $inst [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin

foreach inst [$block getInsts] {
  if {![dict exists $old_cells $inst]} { continue }
  if {[lindex [dict get $old_cells $inst] 0] ne [[$inst getMaster] getName]} { continue }
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
adopt_fenced_cells
detailed_placement
set touched {}
set added 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
    continue
  }
  if {[dict exists $old_cells $inst] && [dict get $old_cells $inst] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  if {![dict exists $old_cells $inst]} { incr added }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched $net 1 }
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "ECO: $added cells added, [dict size $touched] nets rerouted"

# Route and fill
detailed_route -output_drc $flow_dir/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
save_stage final {odb def v}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef
read_sdc $::env(FLOW_SDC)
stage_timing_report final {slow fast}
report_design_area
