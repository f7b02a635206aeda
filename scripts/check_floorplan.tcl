# Holds a placed DEF, its scan chain description and the flow settings to the floorplan and scan targets
# (openroad -exit scripts/check_floorplan.tcl, with CHECK_DEF, CHECK_CHAINS and CHECK_SETTINGS set)

set failures 0
set passes 0

proc pass {check message} {
  global passes
  incr passes
  puts "PASS $check: $message"
}

proc fail {check message} {
  global failures
  incr failures
  puts "FAIL $check: $message"
}

proc finish {} {
  global passes failures
  puts "$passes passed, $failures failed"
  exit [expr {$failures > 0 ? 1 : 0}]
}

proc plain {name} {
  string map {\\ ""} $name
}

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  set driver [$net getFirstOutput]
  expr {$driver eq "NULL" ? "" : $driver}
}

# Clock nets are large, so each net's domain is worked out once
proc clock_domain {inst} {
  global net_domain
  set net [[$inst findITerm CLK] getNet]
  if {![info exists net_domain($net)]} { set net_domain($net) [net_domain $net] }
  return $net_domain($net)
}

proc net_domain {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set source [$driver getInst]
    set path [plain [$source getName]]
    if {[string match u_occ_core/* $path]} { return clk_core }
    if {[string match u_occ_sw/* $path]} { return clk_sw }
    set input [$source findITerm CLK]
    if {$input eq "NULL"} { set input [$source findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# The net that feeds a pin, seen through buffers and inverters
proc source_net {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

if {[catch {
  foreach variable {CHECK_DEF CHECK_CHAINS CHECK_SETTINGS} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
      error "$variable does not name a file"
    }
  }
  source $::env(CHECK_SETTINGS)

  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
} message]} {
  fail setup $message
  finish
}

if {[catch {

# Outline and utilization
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - $die_aspect) > 0.002} {
  fail outline "die is [format %.3f $die_width] by [format %.3f $die_height] um, aspect [format %.3f $aspect], not $die_aspect"
} else {
  pass outline "die [format %.3f $die_width] by [format %.3f $die_height] um, aspect [format %.3f $aspect]"
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set band_top [expr {$core_bottom + ceil($link_band_height / $row_height) * $row_height}]
set band_top_dbu [expr {round($band_top * $dbu)}]

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
if {$core_area <= 0} { error "the DEF has no rows" }
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {abs($utilization - 100.0 * $target_utilization) > 0.5} {
  fail utilization "cells and macros fill [format %.2f $utilization]% of the core, not [expr {100.0 * $target_utilization}]%"
} else {
  pass utilization "[format %.2f $utilization]% of the core"
}

# Macros: count, orientation, halos and keep-outs
set macro_faults 0
if {[llength $macros] != 9} {
  fail macros "[llength $macros] macros, not 9"
  incr macro_faults
}
foreach macro $macros {
  set name [plain [$macro getName]]
  if {[$macro getOrient] ni {R0 R180 MX MY}} {
    fail macros "$name is turned by 90 degrees ([$macro getOrient])"
    incr macro_faults
  }
  if {![$macro isFixed]} {
    fail macros "$name is not fixed"
    incr macro_faults
  }
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name leaves the core"
    incr macro_faults
  }
  set halo [$macro getHalo]
  if {$halo eq "NULL" || [microns [$halo xMin]] < $macro_halo || [microns [$halo yMin]] < $macro_halo \
      || [microns [$halo xMax]] < $macro_halo || [microns [$halo yMax]] < $macro_halo} {
    fail halos "$name has no halo of $macro_halo um"
    incr macro_faults
  }
}
if {$macro_faults == 0} { pass macros "9 macros fixed in the core, none turned by 90 degrees, each with its halo" }

set keep_out [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $keep_out}]
  set y1 [expr {[$box yMin] - $keep_out}]
  set x2 [expr {[$box xMax] + $keep_out}]
  set y2 [expr {[$box yMax] + $keep_out}]
  foreach inst $cells {
    if {![$inst isPlaced]} { continue }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      if {$intruders < 5} { fail halos "[plain [$inst getName]] lies inside the halo of [plain [$macro getName]]" }
      incr intruders
    }
  }
}
if {$intruders == 0} { pass halos "no cell inside a macro halo" }

# Link band
set engine_units {u_ingress_fifo u_unpacker u_lookup u_packer u_containers u_egress u_egress_fifo u_config}
set outside 0
set inside 0
set link_cells 0
foreach inst $cells {
  set unit [lindex [split [plain [$inst getName]] /] 0]
  set y [[$inst getBBox] yMin]
  if {$unit eq "u_link"} {
    incr link_cells
    if {$y >= $band_top_dbu} {
      if {$outside < 5} { fail band "link cell [plain [$inst getName]] lies above the band" }
      incr outside
    }
  } elseif {$unit in $engine_units && $y < $band_top_dbu} {
    if {$inside < 5} { fail band "engine cell [plain [$inst getName]] lies in the link band" }
    incr inside
  }
}
if {$link_cells == 0} { fail band "no cell under u_link" }
if {$outside == 0 && $inside == 0 && $link_cells > 0} {
  pass band "$link_cells link cells in the band, no engine cell in it (band top [format %.2f $band_top] um)"
}

# Pins by side
set half [expr {$die_width / 2.0}]
set pin_faults 0
set heights {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap pin $pins { [[lindex [$pin getBoxes] 0] getTechLayer] getName }]]
    if {$layers ne "M9"} {
      fail pins "supply pin $name is on {$layers}, not M9"
      incr pin_faults
    }
    continue
  }
  if {[llength $pins] == 0} {
    fail pins "$name has no pin"
    incr pin_faults
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" :
    [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
  switch -glob $name {
    s_axis_* { set wanted north; set fits [expr {$x < $half}] }
    m_axis_* { set wanted north; set fits [expr {$x > $half}] }
    noc_w_* { set wanted west; set fits [expr {$y < $band_top}] }
    noc_e_* { set wanted east; set fits [expr {$y < $band_top}] }
    default { set wanted south; set fits [expr {abs($x - $half) <= $test_pin_span / 2.0}] }
  }
  if {$side ne $wanted || !$fits} {
    if {$pin_faults < 10} { fail pins "$name sits on the $side edge at ([format %.2f $x], [format %.2f $y]), not in its part of the $wanted edge" }
    incr pin_faults
  }
  if {![regexp {^M([0-9])$} $layer -> level] || $level > 7} {
    fail layers "$name is on $layer"
    incr pin_faults
  }
  if {[regexp {^noc_([we])_(data|credit)(\[[0-9]+\])$} $name -> edge bus index]} {
    dict set heights "$bus$index" $edge $y
  }
}
dict for {bit pair} $heights {
  if {[dict size $pair] != 2 || abs([dict get $pair w] - [dict get $pair e]) > 0.001} {
    if {$pin_faults < 10} { fail pins "noc_w_$bit and noc_e_$bit are not at one height" }
    incr pin_faults
  }
}
if {$pin_faults == 0} { pass pins "every port on its edge, link pins paired by height" }

# Routing layers of the flow
set layer_faults 0
foreach {name value} [list signal_layers $signal_layers clock_layers $clock_layers] {
  if {![regexp {^M([0-9])-M([0-9])$} $value -> low high] || $low < 1 || $high > 7} {
    fail layers "$name is $value, outside M1 to M7"
    incr layer_faults
  }
}
if {$top_signal_layer ne "M7" || ![string match *-M7 $signal_layers]} {
  fail layers "signals end at [lindex [split $signal_layers -] end], not M7"
  incr layer_faults
}
if {$layer_faults == 0} { pass layers "signals on $signal_layers, clocks on $clock_layers" }

# Scan chains
set handle [open $::env(CHECK_CHAINS) r]
set chains [dict create]
set line_number 0
foreach line [split [read $handle] \n] {
  incr line_number
  if {[string trim $line] eq "" || [string match #* $line]} { continue }
  if {[llength $line] != 4 || ![string is integer [lindex $line 0]] || ![string is integer [lindex $line 1]]
      || [lindex $line 3] ni {0 1}} {
    fail chains "line $line_number is not 'chain order cell inversion': $line"
    continue
  }
  lassign $line chain order cell inversion
  dict lappend chains $chain [list $order $cell $inversion]
}
close $handle

set chain_faults 0
if {[dict size $chains] != $scan_chain_count} {
  fail chains "[dict size $chains] chains, not $scan_chain_count"
  incr chain_faults
}
set scan_enable [[$block findBTerm scan_en] getNet]
set on_chain [dict create]
set lengths [dict create]
dict for {chain rows} $chains {
  set rows [lsort -integer -index 0 $rows]
  set domains {}
  set expected [$block findBTerm "scan_in\[$chain\]"]
  set expected [expr {$expected eq "NULL" ? "NULL" : [$expected getNet]}]
  set position 0
  foreach row $rows {
    lassign $row order cell inversion
    if {$order != $position || $inversion != $order % 2} {
      fail chains "chain $chain has order $order, inversion $inversion at position $position"
      incr chain_faults
    }
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {/ \\/ [ \\[ ] \\]} $cell]]
    }
    if {$inst eq "NULL"} {
      fail chains "chain $chain names $cell, which is not in the DEF"
      incr chain_faults
      break
    }
    dict set on_chain [$inst getName] $chain
    set domain [clock_domain $inst]
    if {$domain ni $domains} { lappend domains $domain }
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [source_net [$scan_input getNet]] ne $expected} {
      if {$chain_faults < 10} { fail chains "chain $chain is broken before $cell" }
      incr chain_faults
    }
    if {[$inst findITerm SE] ne "NULL" && [source_net [[$inst findITerm SE] getNet]] ne $scan_enable} {
      if {$chain_faults < 10} { fail chains "$cell has SE off scan_en" }
      incr chain_faults
    }
    set expected [[$inst findITerm QN] getNet]
    incr position
  }
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_output eq "NULL" || [source_net [$scan_output getNet]] ne $expected} {
    fail chains "scan_out\[$chain\] is not driven by the last cell of chain $chain"
    incr chain_faults
  }
  if {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
    fail chains "chain $chain spans the domains {$domains}"
    incr chain_faults
  } else {
    dict lappend lengths [lindex $domains 0] [llength $rows]
  }
}
dict for {domain counts} $lengths {
  set longest [tcl::mathfunc::max {*}$counts]
  set shortest [tcl::mathfunc::min {*}$counts]
  if {$longest > (1.0 + $scan_balance_limit) * $shortest} {
    fail chains "chains on $domain run from $shortest to $longest cells"
    incr chain_faults
  }
}
set missing 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    if {$missing < 5} { fail chains "scan cell [plain [$inst getName]] is on no chain" }
    incr missing
  }
}
if {$chain_faults == 0 && $missing == 0} {
  set summary {}
  dict for {domain counts} $lengths {
    lappend summary "$domain [llength $counts] chains of [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts]"
  }
  pass chains [join $summary ", "]
}

} message]} {
  fail run "the check stopped: $message"
}

finish
