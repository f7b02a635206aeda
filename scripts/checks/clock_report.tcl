# Clock arrivals, clock-tree slews and the gating checks of the controllers and of the clock gates
# of synthesis in one mode at one corner, written as a table for clock_report.py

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

# Domain of a clock net and the clock gates on the way: back through buffers, inverters and
# the gates of synthesis (GCLK to CLK) to a controller
proc net_domain {net} {
  global domain_of
  if {[info exists domain_of($net)]} { return $domain_of($net) }
  set start $net
  set domain ""
  set gates {}
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    set path [plain [$inst getName]]
    if {[string match u_occ_core/* $path]} { set domain clk_core; break }
    if {[string match u_occ_sw/* $path]} { set domain clk_sw; break }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      lappend gates $path
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [$inst findITerm A]
    } else {
      break
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { break }
    set net [$input getNet]
  }
  if {$domain eq ""} { set gates {} }
  set domain_of($start) [list $domain $gates]
  return $domain_of($start)
}

set table [open $out_file w]
puts $table "# mode $mode spef [expr {$::env(CHECK_SPEF) eq "" ? "estimated" : $::env(CHECK_SPEF)}]"

# Arrival of the rising clock edge at every register behind a controller, early and late
set sinks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_register $master]} { continue }
  foreach term [clock_terms $inst] {
    lassign [net_domain [$term getNet]] domain gates
    if {$domain eq ""} { continue }
    set name "[plain [$inst getName]]/[[$term getMTerm] getName]"
    set pin [sta::find_pin [$inst getName]/[[$term getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} { error "no timing pin for $name" }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set kind [expr {[$master isBlock] ? "macro" : "flop"}]
    puts $table "sink\t$domain\t$kind\t$name\t$early\t$late\t[expr {[llength $gates] ? [join $gates ,] : "-"}]"
    incr sinks
    if {![info exists domain_clocks($domain)]} {
      set domain_clocks($domain) [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
      puts $table "clocks\t$domain\t[join $domain_clocks($domain) " "]"
    }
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

# Constraints as the timer holds them, for the derates and uncertainties in the report
write_sdc -no_timestamp $::env(CHECK_SDC_COPY)

# Gate enables
# Each ICG carries its own setup and hold arcs from ENA to CLK. An enable that the mode's
# constants hold has no path, so its value is written instead.
set controllers {u_occ_core u_occ_sw}
foreach controller $controllers {
  set enable [get_pins $controller/u_gate/u_cell/ENA]
  set value [sta::pin_sim_logic_value $enable]
  if {$value in {0 1}} {
    puts $table "constant\t$controller\tenable\t$value"
    continue
  }
  foreach min_max {max min} {
    foreach path_end [find_timing_paths -to $enable -path_delay $min_max -group_path_count 1] {
      set start [get_full_name [get_property $path_end startpoint]]
      puts $table "check\t$controller\tenable\t[$path_end check_role]\t[get_property $path_end slack]\t$start"
    }
  }
}

# Clock gates of synthesis
# Every ICG outside the controllers, with the values that the mode's constants hold on its
# enable and test enable. The gate's own setup and hold arcs time a free ENA against CLK,
# and a free SE (capture mode) against the bound on scan_en. This runs before the
# selects' case is lifted below, which would let both clocks through the muxes.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set path [plain [$inst getName]]
  if {[string match u_occ_core/* $path] || [string match u_occ_sw/* $path]} { continue }
  set values {}
  foreach pin_name {ENA SE} {
    set pin [sta::find_pin [$inst getName]/$pin_name]
    if {$pin eq "NULL" || $pin eq ""} { error "no timing pin for $path/$pin_name" }
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      lappend values $value
    } else {
      lappend values -
      lappend gate_pins($pin_name) $pin
    }
  }
  puts $table "gate\t$path\t[join $values \t]"
}
foreach pin_name {ENA SE} {
  if {![info exists gate_pins($pin_name)]} { continue }
  set count [llength $gate_pins($pin_name)]
  foreach min_max {max min} {
    foreach path_end [find_timing_paths -to $gate_pins($pin_name) -path_delay $min_max -group_path_count $count \
                        -endpoint_path_count 1] {
      set endpoint [plain [get_full_name [get_property $path_end endpoint]]]
      set start [get_full_name [get_property $path_end startpoint]]
      puts $table "gate_check\t$pin_name\t$min_max\t[$path_end check_role]\t$endpoint\t[get_property $path_end slack]\t$start"
    }
  }
}

# Mux selects
# Timers differ on gating checks at an AND-OR cell such as this AO22, and none knows that the
# gated clock stays low while the select moves. So we write the arrivals at the mux pins and
# clock_report.py forms the check from the clk_shift term alone. Every mode holds the
# latch outputs at their steady value, so that register paths see one clock. The select only
# moves when the mode changes, so that case is lifted here and the mode's port constants stay.
# The latch's CLK to Q (and a D to Q that borrows) then reaches the mux.
foreach controller $controllers {
  unset_case_analysis [get_pins $controller/u_select_latch/u_cell/Q]
}

# Latch paths need the full search before their arrivals can be read
report_worst_slack -max
report_worst_slack -min

puts $table "period\tclk_shift\t[get_property [get_clocks clk_shift] period]"
foreach controller $controllers {
  set value [sta::pin_sim_logic_value [get_pins $controller/u_select_latch/u_cell/Q]]
  if {$value in {0 1}} {
    puts $table "constant\t$controller\tselect\t$value"
    continue
  }

  # In the AND term of the mux that clk_shift drives, the other input is the select. Timing
  # repair may swap the two inputs of a term, so the pins are found by their clocks.
  set found 0
  foreach term {A B} {
    set clock_pin ""
    set select_pin ""
    foreach input {1 2} {
      set pin [get_pins $controller/u_mux/u_cell/$term$input]
      if {"clk_shift" in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
        set clock_pin $pin
      } else {
        set select_pin $pin
      }
    }
    if {$clock_pin eq "" || $select_pin eq ""} { continue }
    foreach {role pin} [list select $select_pin clock $clock_pin] {
      set arrivals {}
      foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
        lappend arrivals [get_property $pin $property]
      }
      puts $table "arrival\t$controller\t$role\t[get_full_name $pin]\t[join $arrivals \t]"
    }
    incr found
  }
  if {$found != 1} { puts $table "arrival\t$controller\tnone\t$found terms take clk_shift" }
}

puts $table "end\t$sinks"
close $table
puts "registers behind a controller: $sinks"
puts "CLOCK TABLE WRITTEN"
