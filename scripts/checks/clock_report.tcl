# Clock arrivals and clock-tree slews of one mode at one corner, written as a table for clock_report.py

set out_file $::env(CHECK_OUT)
set mode $::env(CHECK_MODE)

# Views
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_def $::env(CHECK_DEF)

# Constraints as sign-off reads them after the tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

set block [ord::get_db_block]

proc plain {name} { string map {\\ ""} $name }

proc is_register {master} {
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]}
}

# Clock inputs of registers and macros
proc clock_terms {inst} {
  set terms {}
  foreach name {CLK clk wclk rclk} {
    set term [$inst findITerm $name]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} { lappend terms $term }
  }
  return $terms
}

# Domain of a clock net: back through buffers and inverters to a controller
proc net_domain {net} {
  global domain_of
  if {[info exists domain_of($net)]} { return $domain_of($net) }
  set start $net
  set domain ""
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    set path [plain [$inst getName]]
    if {[string match u_occ_core/* $path]} { set domain clk_core; break }
    if {[string match u_occ_sw/* $path]} { set domain clk_sw; break }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { break }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { break }
    set net [$input getNet]
  }
  set domain_of($start) $domain
  return $domain
}

set table [open $out_file w]
puts $table "# mode $mode spef [expr {$::env(CHECK_SPEF) eq "" ? "estimated" : $::env(CHECK_SPEF)}]"

# Arrival of the rising clock edge at every register behind a controller, early and late
set sinks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_register $master]} { continue }
  foreach term [clock_terms $inst] {
    set domain [net_domain [$term getNet]]
    if {$domain eq ""} { continue }
    set name "[plain [$inst getName]]/[[$term getMTerm] getName]"
    set pin [sta::find_pin [$inst getName]/[[$term getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} { error "no timing pin for $name" }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set kind [expr {[$master isBlock] ? "macro" : "flop"}]
    puts $table "sink\t$domain\t$kind\t$name\t$early\t$late"
    incr sinks
  }
}

# Clock tree: every pin from the clock ports down to the register clock pins
if {$::env(CHECK_SLEW) eq "1"} {
  set pending {}
  foreach port {clk_core clk_sw clk_shift} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
  }
  set tree_pins 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[info exists seen($net)]} { continue }
    set seen($net) 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set name "[$inst getName]/[[$term getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} { continue }
      puts $table "slew\t[plain $name]\t[get_property $pin slew_max]"
      incr tree_pins
      if {![$term isInputSignal] || [is_register [$inst getMaster]]} { continue }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set output_name "[$inst getName]/[[$output getMTerm] getName]"
          puts $table "slew\t[plain $output_name]\t[get_property [sta::find_pin $output_name] slew_max]"
          lappend pending [$output getNet]
        }
      }
    }
  }
  puts "clock tree pins: $tree_pins"
}

puts $table "end\t$sinks"
close $table
puts "registers behind a controller: $sinks"
puts "CLOCK TABLE WRITTEN"
