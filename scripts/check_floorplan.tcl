# Holds a placed DEF, its scan chain description and the flow settings to the floorplan and scan targets
# (openroad -exit scripts/check_floorplan.tcl, with CHECK_DEF, CHECK_CHAINS and CHECK_SETTINGS set), and
# its spare groups to their grid when CHECK_SPARE_GRID names one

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
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Domain of a clock net and the clock gates between it and its controller
proc clock_route {net} {
  set gates {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { break }
    set source [$driver getInst]
    set path [plain [$source getName]]
    if {[string match u_occ_core/* $path]} { return [list clk_core $gates] }
    if {[string match u_occ_sw/* $path]} { return [list clk_sw $gates] }
    if {[string match ICG* [[$source getMaster] getName]]} { lappend gates $path }
    set input [$source findITerm CLK]
    if {$input eq "NULL"} { set input [$source findITerm A] }
    if {$input eq "NULL"} { break }
    set net [$input getNet]
  }
  list "" $gates
}

# Spare faults are counted by item and the first few of each are printed
proc spare_fault {item message} {
  global spare_faults
  dict incr spare_faults $item
  if {[dict get $spare_faults $item] <= 10} { fail spares "$item: $message" }
}

proc spare_result {item message} {
  global spare_faults
  set count [dict get $spare_faults $item]
  if {$count == 0} {
    pass spares "$item: $message"
  } elseif {$count > 10} {
    fail spares "$item: $count faults in all"
  }
}

proc sample_axis {low high step} {
  set values {}
  set count [expr {int(floor(($high - $low) / $step + 1e-9))}]
  for {set index 0} {$index <= $count} {incr index} {
    lappend values [expr {$low + $index * $step}]
  }
  if {[lindex $values end] < $high - 1e-9} { lappend values $high }
  return $values
}

proc nearest_group {sources x y} {
  set best {1e30 ""}
  foreach source $sources {
    lassign $source source_x source_y group
    set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
    if {$distance < [lindex $best 0]} { set best [list $distance $group] }
  }
  lindex $best 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

if {[catch {
  foreach variable {CHECK_DEF CHECK_CHAINS CHECK_SETTINGS} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
      error "$variable does not name a file"
    }
  }
  if {[info exists ::env(CHECK_SPARE_GRID)] && $::env(CHECK_SPARE_GRID) ne "" && ![file exists $::env(CHECK_SPARE_GRID)]} {
    error "CHECK_SPARE_GRID does not name a file"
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

  # A bad case damages the loaded design here
  if {[info exists ::env(CHECK_DAMAGE)]} {
    source $::env(CHECK_DAMAGE)
  }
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
# A later release laid out in release 1.0's frozen outline has the utilization its netlist
# gives, so CHECK_UTILIZATION=report prints it without judging the 48% target.
if {[info exists ::env(CHECK_UTILIZATION)] && $::env(CHECK_UTILIZATION) eq "report"} {
  puts "note utilization: cells and macros fill [format %.2f $utilization]% of the frozen core, reported and not judged"
} elseif {abs($utilization - 100.0 * $target_utilization) > 0.5} {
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

# Spare cells, for a layout with a spare grid
if {[info exists ::env(CHECK_SPARE_GRID)] && $::env(CHECK_SPARE_GRID) ne ""} {
  set spare_mix {
    inv0 INVx1_ASAP7_75t_L inv1 INVx1_ASAP7_75t_L nand0 NAND2x1_ASAP7_75t_L nand1 NAND2x1_ASAP7_75t_L
    nor0 NOR2x1_ASAP7_75t_L nor1 NOR2x1_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L
    xor2 XOR2x1_ASAP7_75t_L ao22 AO22x1_ASAP7_75t_L buf BUFx2_ASAP7_75t_L tie TIELOx1_ASAP7_75t_L
  }
  set mix_flop SDFHx1_ASAP7_75t_L
  set spare_flops {sdf_core clk_core sdf_sw clk_sw}
  set flop_cells {clk_core sdf_core clk_sw sdf_sw}
  set spare_masters [lsort -unique [list {*}[dict values $spare_mix] $mix_flop]]
  set reach_limit 16.0
  # The link band's groups stand on a wider pitch in one row, and the band is held to its own reach
  set spare_band_reach 32.0
  set offset_limit 4.0
  set reach_step 0.5
  set spare_faults [dict create groups 0 mix 0 names 0 nets 0 reach 0]

  # Grid file
  set grid [dict create]
  set handle [open $::env(CHECK_SPARE_GRID) r]
  set line_number 0
  foreach line [split [read $handle] \n] {
    incr line_number
    if {[string trim $line] eq "" || [string match #* $line]} { continue }
    set fields [split [string trimright $line] \t]
    lassign $fields group x y region domains
    set domain_list [split $domains ,]
    set known [expr {[llength $fields] == 5 && [regexp {^g[0-9]+$} $group] && [string is double -strict $x]
      && [string is double -strict $y] && $region in {core config bank band fill} && [llength $domain_list] > 0
      && [llength [lsort -unique $domain_list]] == [llength $domain_list]}]
    foreach domain $domain_list {
      if {$domain ni {clk_core clk_sw}} { set known 0 }
    }
    if {!$known} {
      spare_fault groups "line $line_number of the grid file is not 'group x y region domains': $line"
    } elseif {[dict exists $grid $group]} {
      spare_fault groups "the grid file lists $group twice"
    } else {
      dict set grid $group [list $x $y $region $domain_list]
    }
  }
  close $handle
  if {[dict size $grid] == 0} { spare_fault groups "the grid file lists no group" }

  # Spare instances by group, and names
  set members [dict create]
  set layout_groups [dict create]
  set spare_named [dict create]
  set name_faults {}
  set named 0
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![string match spare_* $name]} { continue }
    set master [[$inst getMaster] getName]
    set parsed [regexp {^spare_([^_/]+)_(.+)$} $name -> group cell]
    set known_cell [expr {$parsed && ([dict exists $spare_mix $cell] || [dict exists $spare_flops $cell])}]
    if {$master in $spare_masters} {
      dict set spare_named $inst 1
      incr named
      if {$parsed} { dict set layout_groups $group 1 }
      if {!$parsed} {
        lappend name_faults "$name ($master) is not named spare_<group>_<cell>"
      } elseif {![dict exists $grid $group]} {
        lappend name_faults "$name names the group $group, which the grid does not list"
      } elseif {!$known_cell} {
        lappend name_faults "$name names $cell, which is no spare cell"
      }
    }
    if {$known_cell && [dict exists $grid $group]} {
      dict set members $group $cell $inst
    }
  }

  # Groups at their grid points
  if {[dict size $layout_groups] != [dict size $grid]} {
    spare_fault groups "[dict size $layout_groups] groups in the layout, [dict size $grid] in the grid"
  }
  set largest_offset 0.0
  dict for {group point} $grid {
    lassign $point x y region
    if {![dict exists $members $group]} {
      spare_fault groups "grid point $group ([format %.2f $x], [format %.2f $y], $region) has no cells"
      continue
    }
    dict for {cell inst} [dict get $members $group] {
      set box [$inst getBBox]
      set offset 0.0
      foreach value [list [expr {[microns [$box xMin]] - $x}] [expr {[microns [$box xMax]] - $x}] \
          [expr {[microns [$box yMin]] - $y}] [expr {[microns [$box yMax]] - $y}]] {
        set offset [expr {max($offset, abs($value))}]
      }
      set largest_offset [expr {max($largest_offset, $offset)}]
      if {![$inst isFixed]} {
        spare_fault groups "spare_${group}_$cell is not fixed"
      }
      if {$offset > $offset_limit} {
        spare_fault groups "spare_${group}_$cell reaches [format %.2f $offset] um from its grid point"
      }
    }
  }
  spare_result groups "[dict size $grid] groups, one at each grid point, every cell fixed within $offset_limit um of it (largest [format %.2f $largest_offset] um)"

  # Mix of each group, the flops' domains traced to their controllers
  if {[dict size $members] == 0} {
    foreach item {mix names nets} { spare_fault $item "no spare group in the layout" }
  }
  set spare_routes [dict create]
  set flop_counts [dict create clk_core 0 clk_sw 0]
  dict for {group found} $members {
    set domains [lindex [dict get $grid $group] 3]
    set wanted $spare_mix
    foreach domain $domains {
      dict set wanted [dict get $flop_cells $domain] $mix_flop
    }
    dict for {cell master} $wanted {
      if {![dict exists $found $cell]} {
        spare_fault mix "$group has no $cell"
        continue
      }
      set actual [[[dict get $found $cell] getMaster] getName]
      if {$actual ne $master} { spare_fault mix "spare_${group}_$cell is $actual, not $master" }
    }
    dict for {cell inst} $found {
      if {![dict exists $wanted $cell]} {
        spare_fault mix "spare_${group}_$cell is not in the mix of $group ([join $domains ,])"
        continue
      }
      if {![dict exists $spare_flops $cell]} { continue }
      set clock_pin [$inst findITerm CLK]
      set route [expr {$clock_pin eq "NULL" ? {{} {}} : [clock_route [$clock_pin getNet]]}]
      dict set spare_routes $inst $route
      set domain [lindex $route 0]
      if {$domain ne [dict get $spare_flops $cell]} {
        spare_fault mix "spare_${group}_$cell is clocked from [expr {$domain eq "" ? "no controller" : $domain}], not [dict get $spare_flops $cell]"
      } else {
        dict incr flop_counts $domain
      }
    }
  }
  spare_result mix "every group has its [dict size $spare_mix] cells, with [dict get $flop_counts clk_core] clk_core and [dict get $flop_counts clk_sw] clk_sw flops on their own domains"

  foreach message $name_faults { spare_fault names $message }
  spare_result names "$named instances of the spare masters are named spare_<group>_<cell> after a group of the grid"

  # Tie nets, scan enable and clocks of the spares
  set listed [dict create]
  dict for {chain rows} $chains {
    foreach row $rows { dict set listed [lindex $row 1] 1 }
  }
  set checked_pins 0
  dict for {group found} $members {
    set tie_pin [expr {[dict exists $found tie] ? [[dict get $found tie] findITerm L] : "NULL"}]
    set tie_net [expr {$tie_pin eq "NULL" ? "NULL" : [$tie_pin getNet]}]
    if {$tie_net eq "NULL"} {
      spare_fault nets "$group has no tie net"
      continue
    }
    foreach iterm [$tie_net getITerms] {
      set other [plain [[$iterm getInst] getName]]
      if {![string match spare_${group}_* $other] && [$iterm isOutputSignal]} {
        spare_fault nets "$other/[[$iterm getMTerm] getName] drives the tie net of $group"
      } elseif {![string match spare_${group}_* $other]} {
        spare_fault nets "$other/[[$iterm getMTerm] getName] is on the tie net of $group"
      } elseif {[$iterm isOutputSignal] && $other ne "spare_${group}_tie"} {
        spare_fault nets "$other/[[$iterm getMTerm] getName] drives the tie net of $group"
      }
    }
    if {[llength [$tie_net getBTerms]] > 0} { spare_fault nets "the tie net of $group reaches a port" }
    dict for {cell inst} $found {
      if {$cell eq "tie"} { continue }
      if {[dict exists $spare_flops $cell]} {
        set output [$inst findITerm QN]
        set pending [expr {$output eq "NULL" || [$output getNet] eq "NULL" ? {} : [list [$output getNet]]}]
        for {set depth 0} {$depth < 64 && [llength $pending] > 0} {incr depth} {
          set next {}
          foreach net $pending {
            foreach bterm [$net getBTerms] {
              if {![string match scan_out* [$bterm getName]]} {
                spare_fault nets "spare_${group}_$cell/QN reaches the port [$bterm getName]"
              }
            }
            foreach iterm [$net getITerms] {
              if {$iterm eq $output || [$iterm isOutputSignal]} { continue }
              set load [$iterm getInst]
              if {[is_buffer $load]} {
                lappend next [[$load findITerm Y] getNet]
              } elseif {[[$iterm getMTerm] getName] ne "SI"} {
                spare_fault nets "spare_${group}_$cell/QN loads [plain [$load getName]]/[[$iterm getMTerm] getName], not a scan input"
              }
            }
          }
          set pending $next
        }
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] ne $tie_net} {
          spare_fault nets "spare_${group}_$cell/D is not on the tie net of $group"
        }
        set enable [$inst findITerm SE]
        if {$enable eq "NULL" || [source_net [$enable getNet]] ne $scan_enable} {
          spare_fault nets "spare_${group}_$cell/SE is not on scan_en"
        }
        if {[dict exists $spare_routes $inst]} {
          lassign [dict get $spare_routes $inst] domain gates
          if {$domain ne [dict get $spare_flops $cell]} {
            spare_fault nets "spare_${group}_$cell/CLK does not reach the [dict get $spare_flops $cell] controller"
          } elseif {[llength $gates] > 0} {
            spare_fault nets "spare_${group}_$cell/CLK passes the clock gate [lindex $gates 0]"
          }
        }
        if {![dict exists $listed [plain [$inst getName]]]} {
          spare_fault nets "spare_${group}_$cell is on no scan chain"
        }
        incr checked_pins 3
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} { continue }
        set net [$iterm getNet]
        set pin "spare_${group}_$cell/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal]} {
          incr checked_pins
          if {$net ne $tie_net} {
            spare_fault nets "$pin is on [expr {$net eq "NULL" ? "no net" : [plain [$net getName]]}], not the tie net of $group"
          }
        } elseif {$net ne "NULL"} {
          spare_fault nets "$pin drives [plain [$net getName]]"
        }
      }
    }
  }
  spare_result nets "$checked_pins spare pins on their group's tie net, on scan_en or on an ungated clock, outputs open, every spare flop on a chain"

  # Reach of the groups over the standard-cell area
  set core_top [microns [$core yMax]]
  set halo_boxes {}
  foreach macro $macros {
    set box [$macro getBBox]
    lappend halo_boxes [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
      [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
  }
  set sources {}
  dict for {group found} $members {
    set sum_x 0.0
    set sum_y 0.0
    dict for {cell inst} $found {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend sources [list [expr {$sum_x / [dict size $found]}] [expr {$sum_y / [dict size $found]}] $group]
  }
  set sources [lsort -real -index 0 $sources]
  set source_x [lmap source $sources { lindex $source 0 }]
  set source_y [lmap source $sources { lindex $source 1 }]
  set source_count [llength $sources]

  # Row by row, the L1 distance to the nearest group comes from one sweep from each side
  set far [dict create above {-1.0 0 0} band {-1.0 0 0}]
  set outside_points [dict create above 0 band 0]
  set xs [sample_axis $core_left $core_right $reach_step]
  set column_count [llength $xs]
  foreach y [sample_axis $core_bottom $core_top $reach_step] {
    set side [expr {$y < $band_top ? "band" : "above"}]
    set blocked {}
    foreach box $halo_boxes {
      lassign $box x1 y1 x2 y2
      if {$y > $y1 && $y < $y2} { lappend blocked $x1 $x2 }
    }
    set costs [lmap value $source_y { expr {abs($y - $value)} }]
    set west {}
    set best 1e30
    set index 0
    foreach x $xs {
      while {$index < $source_count && [lindex $source_x $index] <= $x} {
        set best [expr {min($best, [lindex $costs $index] - [lindex $source_x $index])}]
        incr index
      }
      lappend west [expr {$x + $best}]
    }
    set best 1e30
    set index [expr {$source_count - 1}]
    for {set column [expr {$column_count - 1}]} {$column >= 0} {incr column -1} {
      set x [lindex $xs $column]
      while {$index >= 0 && [lindex $source_x $index] >= $x} {
        set best [expr {min($best, [lindex $costs $index] + [lindex $source_x $index])}]
        incr index -1
      }
      set distance [expr {min([lindex $west $column], $best - $x)}]
      set inside 0
      foreach {x1 x2} $blocked {
        if {$x > $x1 && $x < $x2} { set inside 1 }
      }
      if {$inside} { continue }
      if {$distance > $reach_limit} { dict incr outside_points $side }
      if {$distance > [lindex [dict get $far $side] 0]} { dict set far $side [list $distance $x $y] }
    }
  }

  set far_text [dict create]
  foreach side {above band} {
    lassign [dict get $far $side] distance x y
    if {$source_count > 0} {
      dict set far_text $side "[format %.2f $distance] um at ([format %.2f $x], [format %.2f $y]) from [nearest_group $sources $x $y]"
    }
  }
  if {$source_count == 0} {
    spare_fault reach "no spare group in the layout"
  } elseif {[dict get $outside_points above] > 0} {
    spare_fault reach "[dict get $outside_points above] sample points above the band are farther than $reach_limit um from a group, the farthest [dict get $far_text above]"
  } else {
    pass spares "reach: every point of the standard-cell area above the band within $reach_limit um of a group, the farthest [dict get $far_text above] (step $reach_step um)"
  }

  # Reach of the spare flops over the registers of their domains
  set point_faults [dict get $spare_faults reach]
  set bin_size $reach_limit
  array unset flop_bins
  set domain_flops [dict create clk_core {} clk_sw {}]
  dict for {inst route} $spare_routes {
    set domain [lindex $route 0]
    if {$domain eq ""} { continue }
    lassign [centre $inst] x y
    set entry [list $x $y [plain [$inst getName]]]
    dict lappend domain_flops $domain $entry
    lappend flop_bins($domain,[expr {int(floor($x / $bin_size))}],[expr {int(floor($y / $bin_size))}]) $entry
  }
  set register_counts [dict create]
  set worst [dict create]
  set late [dict create]
  set unclocked [dict create above 0 band 0]
  foreach inst $cells {
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]] || [dict exists $spare_named $inst]} { continue }
    set side [expr {[[$inst getBBox] yMin] < $band_top_dbu ? "band" : "above"}]
    set domain [clock_domain $inst]
    if {$domain eq ""} {
      if {$side eq "above"} { spare_fault reach "register [plain [$inst getName]] above the band has no clock domain" }
      dict incr unclocked $side
      continue
    }
    dict incr register_counts "$side $domain"
    lassign [centre $inst] x y
    set bin_x [expr {int(floor($x / $bin_size))}]
    set bin_y [expr {int(floor($y / $bin_size))}]
    set best {1e30 ""}
    foreach step_x {-1 0 1} {
      foreach step_y {-1 0 1} {
        set key $domain,[expr {$bin_x + $step_x}],[expr {$bin_y + $step_y}]
        if {![info exists flop_bins($key)]} { continue }
        foreach entry $flop_bins($key) {
          set distance [expr {abs($x - [lindex $entry 0]) + abs($y - [lindex $entry 1])}]
          if {$distance < [lindex $best 0]} { set best [list $distance [lindex $entry 2]] }
        }
      }
    }
    if {[lindex $best 0] > $reach_limit} {
      foreach entry [dict get $domain_flops $domain] {
        set distance [expr {abs($x - [lindex $entry 0]) + abs($y - [lindex $entry 1])}]
        if {$distance < [lindex $best 0]} { set best [list $distance [lindex $entry 2]] }
      }
      dict incr late "$side $domain"
    }
    if {![dict exists $worst "$side $domain"] || [lindex $best 0] > [lindex [dict get $worst "$side $domain"] 0]} {
      dict set worst "$side $domain" [list {*}$best [plain [$inst getName]]]
    }
  }
  set register_text [dict create above {} band {}]
  foreach side {above band} {
    foreach domain {clk_core clk_sw} {
      set key "$side $domain"
      if {![dict exists $register_counts $key]} { continue }
      lassign [dict get $worst $key] distance flop register
      set late_count [expr {[dict exists $late $key] ? [dict get $late $key] : 0}]
      if {$flop eq ""} {
        if {$side eq "above"} { spare_fault reach "[dict get $register_counts $key] $domain registers above the band and no $domain spare flop" }
        dict lappend register_text $side "$domain [dict get $register_counts $key] registers and no spare flop"
        continue
      }
      set distance_text "[format %.2f $distance] um to $flop"
      if {$side eq "above" && $late_count > 0} {
        spare_fault reach "$late_count of [dict get $register_counts $key] $domain registers above the band are farther than $reach_limit um from a $domain spare flop, the worst $register at $distance_text"
      }
      dict lappend register_text $side "$domain [dict get $register_counts $key] registers, worst $register at $distance_text"
    }
  }
  if {[llength [dict get $register_text above]] == 0} {
    spare_fault reach "no register above the band has a clock domain"
  } elseif {[dict get $spare_faults reach] == $point_faults} {
    pass spares "reach: every register above the band within $reach_limit um of a spare flop of its domain ([join [dict get $register_text above] {, }])"
  }
  if {[dict get $spare_faults reach] > 10} { fail spares "reach: [dict get $spare_faults reach] faults in all" }
  if {$source_count > 0} {
    puts "note spares: reach in the band at $reach_limit um: [dict get $outside_points band] sample points farther, the farthest [dict get $far_text band]"
    if {[lindex [dict get $far band] 0] > $spare_band_reach} {
      spare_fault reach "a point of the link band lies [dict get $far_text band], beyond the band's $spare_band_reach um"
    } else {
      pass spares "reach: every point of the link band within $spare_band_reach um of a group, the farthest [dict get $far_text band]"
    }
  }
  set band_registers [dict get $register_text band]
  if {[dict get $unclocked band] > 0} { lappend band_registers "[dict get $unclocked band] without a domain" }
  if {[llength $band_registers] > 0} {
    puts "note spares: registers in the band, not judged: [join $band_registers {, }]"
  }
}

} message]} {
  fail run "the check stopped: $message"
}

finish
