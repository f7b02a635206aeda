# Gate on the globally placed design: constraints, macros and supplies

source [file join [file dirname [info script]] common.tcl]

set gate_odb [expr {[info exists ::env(GATE_ODB)] ? $::env(GATE_ODB) : "$flow_dir/4_gpl.odb"}]
set failures 0

proc gate {item ok text} {
  global failures
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

read_timing_libraries slow
read_db $gate_odb

# A case that damages the design on purpose, to show the gate failing
if {[info exists ::env(GATE_DAMAGE)]} {
  source $::env(GATE_DAMAGE)
}

# Constraints that match nothing
# An empty query is only a warning to the timer (STA-0366, STA-0363 and their
# kin), so the Makefile searches this stage's log for them as well.
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints
# check_setup returns 1 when it finds nothing and prints what it finds. Registers
# with several clocks are expected here, since the flow SDC leaves test_mode free.
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -loops]
gate endpoints $clean "unconstrained endpoints, unclocked registers and loops"

# Macros: inside the core, on the placement grid, no overlap, no quarter turn
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
gate macro_count [expr {[llength $macros] == 9}] "[llength $macros] macros"
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [path_of $inst]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set orient [$inst getOrient]
  set upright [expr {$orient in {R0 MY MX R180}}]
  set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  gate macro [expr {$inside && $on_grid && $upright && $placed}] \
    "$name inside $inside on_grid $on_grid orient $orient status [$inst getPlacementStatus]"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set overlap [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                       [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
    if {$overlap} {
      gate macro_overlap 0 "[path_of [lindex $macros $i]] overlaps [path_of [lindex $macros $j]]"
    }
  }
}

# Supply pins of every instance on VDD or VSS
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} { puts "  open supply [path_of $inst]/[[$iterm getMTerm] getName]" }
    }
  }
}
gate supplies [expr {$open_supplies == 0}] "$open_supplies supply pins off VDD and VSS"

puts "placement gate: $failures failed"
if {$failures} { exit 1 }
