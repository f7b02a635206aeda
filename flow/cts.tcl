# Clock tree: one tree below each controller's mux, macros hung on the register trees

source [file join [file dirname [info script]] common.tcl]

load_stage $flow_dir/6_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set clock_cell_masters {ICGx2_ASAP7_75t_SL}

proc inst_at {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[path_of $inst] eq $path} { return $inst }
  }
  error "$path is not in the netlist"
}

proc centre_of {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Port buffers
# Each clock port feeds its controller's gate and the pulse generator's flops, and clk_shift
# feeds both muxes and both select latches. A port that drives registers with no cell between
# fails sign-off, and the tree builder leaves such small nets alone. So the registers on each
# port get one buffer, while the gate and the mux stay on the port to keep the insertion short.
unset_dont_use $clock_port_buffer
foreach port {clk_core clk_sw clk_shift} {
  set registers {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] ni $clock_cell_masters} {
      lappend registers [get_pins "[[$iterm getInst] getName]/CLK"]
    }
  }
  set x 0.0
  set y 0.0
  foreach pin $registers {
    lassign [centre_of [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $registers]}]
    set y [expr {$y + $pin_y / [llength $registers]}]
  }
  insert_buffer -buffer_cell $clock_port_buffer -load_pins $registers -location [list $x $y] \
    -buffer_name ${port}_register_buf -net_name ${port}_registers
  puts "$port: [llength $registers] registers behind one buffer"
}

# Macro clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# registers, and hold repair would pay for it. The pins are taken off here and put back on
# their own clock's register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    lappend macro_clocks [list $iterm [net_domain $net]]
    $iterm disconnect
  }
}
puts "Macro clock pins taken off the tree: [llength $macro_clocks]"

# Trees
set root_nets {}
foreach controller {u_occ_core u_occ_sw} {
  lappend root_nets [[[[inst_at $controller/u_mux/u_cell] findITerm Y] getNet] getName]
}

# Clock gates of synthesis
# The tree builder takes the registers behind a gate as sinks of the root tree and counts
# the gate's delay when it balances them. A gate drives its registers without a buffer, so
# once a first tree gives each gate its real clock slew and wire load, each gate takes the
# smallest size whose output slew at SS stays within the tree's aim, and the tree is built
# again around the new sizes. Repair never sizes the gates, since every ICG is barred
# from it.
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set in_controller 0
  dict for {unit clock} $clock_controllers {
    if {[string match $unit/* [path_of $inst]]} { set in_controller 1 }
  }
  if {!$in_controller} { lappend gates $inst }
}

proc build_trees {} {
  global root_nets clock_buffers clock_root_buffer clock_max_skew clock_max_slew dont_use_cells
  unset_dont_use $clock_buffers
  clock_tree_synthesis -clk_nets $root_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
  set_dont_use $dont_use_cells
}

build_trees
if {[llength $gates]} {
  estimate_parasitics -placement
  set sizes {}
  foreach inst $gates {
    set name [get_full_name [get_cells [$inst getName]]]
    foreach size $clock_gate_sizes {
      if {[[$inst getMaster] getName] ne $size} { replace_cell $name $size }
      if {[get_property [get_pins $name/GCLK] slew_max] <= $clock_max_slew} { break }
    }
    dict incr sizes [[$inst getMaster] getName]
    set slew [get_property [get_pins $name/GCLK] slew_max]
    if {$slew > $clock_max_slew} { puts "Clock gate $name misses the slew aim at its largest size: $slew" }
    if {![info exists worst_gate_slew] || $slew > $worst_gate_slew} { set worst_gate_slew $slew }
  }
  puts "Clock gates of synthesis sized by load: $sizes, worst output slew at SS [format %.1f $worst_gate_slew]"
  detailed_placement
  build_trees
}

# Macro clock pins back on the register trees
# A macro clock pin loads 25 fF, as much as a whole leaf, so it gets a leaf buffer of its own.
# That buffer hangs on the net above the nearest register leaf of the macro's clock, which
# gives the macro the registers' depth and latency.
# Macros keep ungated clocks, so a leaf with a clock gate of synthesis above it is no place
# for them.
proc behind_gate {net} {
  global clock_controllers
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    set source [$driver getInst]
    dict for {unit clock} $clock_controllers {
      if {[string match $unit/* [path_of $source]]} { return 0 }
    }
    if {[string match ICG* [[$source getMaster] getName]]} { return 1 }
    set input [$source findITerm CLK]
    if {$input eq "NULL"} { set input [$source findITerm A] }
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} { continue }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_flop [$iterm getInst]]} { incr sinks }
  }
  if {$sinks == 0} { continue }
  set domain [net_domain $net]
  if {$domain eq "" || [behind_gate $net]} { continue }
  dict lappend leaves $domain [list [$driver getInst] {*}[centre_of [$driver getInst]]]
}
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm domain
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best ""
  foreach leaf [dict get $leaves $domain] {
    lassign $leaf buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  $iterm connect $parent
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins $pin_name] \
    -location [list $x $y] -buffer_name macro_clock_buf_$index -net_name macro_clock_$index
  puts [format "%-40s %-8s below %s, leaf %.1f um away" \
    "[path_of [$iterm getInst]]/[[$iterm getMTerm] getName]" $domain [$parent getName] $best_distance]
  incr index
}

# Legalize
adopt_fenced_cells
detailed_placement
check_placement -verbose

# Tree report at SS
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage 7_cts {odb def}
