# Deliberate faults for the placement gate: a macro turned by a quarter, a
# macro moved off the core, and one cell's supply pin taken off VDD
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
[lindex $macros 0] setPlacementStatus PLACED
[lindex $macros 0] setOrient R90
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setLocation -1000 -1000

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      $iterm disconnect
      break
    }
  }
  break
}
