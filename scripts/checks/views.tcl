# Port slacks of one design at one corner, written as a table for views.py

set out_file $::env(CHECK_OUT)

# Design
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
}

set table [open $out_file w]
puts $table "# top $::env(CHECK_TOP) sdc $::env(CHECK_SDC)"

# A constraint file that stops with an error is recorded, and the session ends there.
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts $table "sdc_error\t[string map {"\n" " " "\t" " "} $message]"
  puts $table "end"
  close $table
  puts "TABLE WRITTEN"
  return
}

# Setup and hold slack at every port, with the number of cell pins on its net. The timer
# gives a port that reaches no cell a slack of minus its budget, which the script ignores.
set block [ord::get_db_block]
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set net [[$block findBTerm $name] getNet]
  set cells [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
  puts $table "port\t$name\t$direction\t[get_property $port slack_max]\t[get_property $port slack_min]\t$cells"
  incr count
}

# Clock arrival at the reference pins of the port budgets
if {$::env(CHECK_REFS) ne ""} {
  set refs [open $::env(CHECK_REFS)]
  foreach name [split [read -nonewline $refs] "\n"] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { error "reference pin $name not found" }
    set arrivals {}
    foreach property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {
      lappend arrivals [get_property $pin $property]
    }
    puts $table "ref\t$name\t[join $arrivals \t]"
  }
  close $refs
}

# Ports under a set_max_delay bound: the worst setup path in each path group, since the
# bound's paths (group "path delay") and the budget's (a clock's group) are compared apart.
# A path that ends at a latch D reads slack against the opening edge, so its borrow limit
# and the borrowing it uses are written too, from the path report.
if {$::env(CHECK_BOUNDS) ne ""} {
  set bounds [open $::env(CHECK_BOUNDS)]
  set bound_ports [split [read -nonewline $bounds] "\n"]
  close $bounds
  foreach name $bound_ports {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} { error "bounded port $name not found" }
    set side [expr {[get_property $port direction] eq "output" ? "-to" : "-from"}]

    # Path ends die with the next search, so each is read out before any report
    set found {}
    foreach path_end [find_timing_paths $side $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      lappend found [list [expr {[$path_end is_path_delay] ? "path delay" : [get_name [$path_end target_clk]]}] \
        [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] [$path_end is_latch_check]]
    }
    foreach entry $found {
      lassign $entry group slack endpoint latch
      set borrow ""
      if {$latch} {
        set report $out_file.latch
        report_checks $side $port -to [get_pins $endpoint] -path_delay max -format full -digits 3 > $report
        set file [open $report]
        set text [read $file]
        close $file
        if {![regexp {max time borrow\s+(-?[0-9.]+)} $text -> limit] ||
            ![regexp {actual time borrow\s+(-?[0-9.]+)} $text -> actual]} {
          error "latch path from $name to $endpoint: no time borrowing figures in $report"
        }
        set borrow "$limit $actual"
      }
      puts $table "group\t$name\t$group\t$slack\t$endpoint\t$borrow"
    }
  }
}

# Clock latency without on-chip variation, since the model's clock tree tables carry none.
# The macros' own derates stay, but no macro is on a clock path.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_clock_latency > $out_file.latency

# Rising clock edge at the model's clock pins: arrival, and slew for its clock tree tables
if {$::env(CHECK_INSTANCE) ne ""} {
  foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
      set pin [get_pins -quiet $::env(CHECK_INSTANCE)/[get_full_name $source]]
      if {[llength $pin] != 1} { continue }
      set figures {}
      foreach property {arrival_max_rise arrival_min_rise slew_max_rise slew_min_rise} {
        lappend figures [get_property $pin $property]
      }
      puts $table "clock_pin\t[get_name $clock]\t[join $figures \t]"
    }
  }
}

puts $table "end\t$count"
close $table
puts "TABLE WRITTEN"
