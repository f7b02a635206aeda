# Kit views, stage loading and netlist queries for the layout stages

source [file join [file dirname [info script]] settings.tcl]

set design_name mirandela_pre
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set clock_controllers {u_occ_core clk_core u_occ_sw clk_sw}
set async_inputs {rst_core_n rst_sw_n}

proc read_views {} {
  global platform_dir vt_suffixes macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_suffixes {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# Liberty of the named corners. With one corner the session has no corner names, as
# in the earlier stages. The macros ship a typical view alone, which the SDC derates,
# and it serves every corner.
proc read_timing_libraries {{corners slow}} {
  global platform_dir vt_suffixes macro_masters corner_tags library_dates
  if {[llength $corners] > 1} { define_corners {*}$corners }
  foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt $vt_suffixes {
      dict for {group date} $library_dates {
        read_liberty {*}$scope $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date
      }
    }
    foreach macro $macro_masters {
      read_liberty {*}$scope $platform_dir/lib/NLDM/$macro.lib
    }
  }
}

proc load_stage {odb {corners slow}} {
  global platform_dir dont_use_cells signal_layers clock_layers
  read_timing_libraries $corners
  read_db $odb
  set ::loaded_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::loaded_cells [$inst getName] 1
  }
  read_sdc $::env(FLOW_SDC)
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name {formats {odb}}} {
  global flow_dir tap_master fill_cells
  if {"odb" in $formats} { write_db $flow_dir/$name.odb }
  if {"def" in $formats} { write_def $flow_dir/$name.def }
  if {"v" in $formats} { write_verilog -remove_cells [list $tap_master {*}$fill_cells] $flow_dir/$name.v }
}

# Flat names keep the hierarchy with either separator, so compare them as slash paths.
proc path_of {inst} {
  string map {\\ "" . /} [$inst getName]
}

proc find_macro {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [path_of $inst] eq $path} {
      return $inst
    }
  }
  error "macro $path is not in the netlist"
}

proc is_flop {inst} {
  global flop_swap
  set master [[$inst getMaster] getName]
  expr {[dict exists $flop_swap $master] || $master in [dict values $flop_swap]}
}

proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  set driver [$net getFirstOutput]
  expr {$driver eq "NULL" ? "" : $driver}
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# Walk back from a clock pin through buffers, inverters and clock gates to a clock controller.
# Flops on a raw port clock (the controllers' own) have no domain here.
proc clock_domain {inst} {
  global net_domain
  set net [[$inst findITerm CLK] getNet]
  if {![info exists net_domain($net)]} { set net_domain($net) [net_domain $net] }
  return $net_domain($net)
}

proc net_domain {net} {
  global clock_controllers
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set source [$driver getInst]
    set path [path_of $source]
    dict for {unit clock} $clock_controllers {
      if {[string match $unit/* $path]} { return $clock }
    }
    set input [$source findITerm CLK]
    if {$input eq "NULL"} { set input [$source findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# The first stage of a synchronizer samples an asynchronous input or a flop of the other domain.
proc is_sync_first_stage {inst domain} {
  global async_inputs
  if {[string match */stage1_q* [path_of $inst]]} { return 1 }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $async_inputs} { return 1 }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    set source [$driver getInst]
    if {[is_buffer $source]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    if {[is_flop $source]} {
      return [expr {[clock_domain $source] ne $domain}]
    }
    return 0
  }
  return 0
}

# Flops that become scan cells: every plain flop of both domains but the
# controllers' own flops and the synchronizers' first stages.
proc scan_candidates {} {
  global flop_swap
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $flop_swap [[$inst getMaster] getName]]} { continue }
    set domain [clock_domain $inst]
    if {$domain eq ""} { continue }
    if {[is_sync_first_stage $inst $domain]} { continue }
    lappend candidates $inst
  }
  return $candidates
}

# Cells that a repair or the tree builder adds join no fence, and the legalizer would push
# them out of the link band. Those that landed inside a fence join it before legalizing.
# Cells loaded with the stage stay out: an engine cell that a repair moved into the band
# is legalized back out of it rather than kept there.
proc adopt_fenced_cells {} {
  set block [ord::get_db_block]
  set adopted 0
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    set boxes [$region getBoundaries]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]} { continue }
      if {[dict exists $::loaded_cells [$inst getName]]} { continue }
      lassign [$inst getLocation] x y
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr adopted
          break
        }
      }
    }
  }
  puts "Fences adopted $adopted new cells"
}

# Setup by clock and hold by corner, written to NAME_timing.rpt with the worst paths beside it
proc stage_timing_report {name {corners {}}} {
  global flow_dir
  set report [open $flow_dir/${name}_timing.rpt w]
  foreach clock {clk_core clk_sw clk_shift} {
    set worst [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $path slack]}]
      incr failing
    }
    puts $report [format "setup %-10s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %6d" $clock $wns $tns $failing]
  }
  if {[llength $corners]} {
    foreach corner $corners {
      puts $report [format "hold  %-10s WNS %8.1f ps  TNS %10.1f ps" $corner \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
  } else {
    puts $report [format "hold  %-10s WNS %8.1f ps  TNS %10.1f ps" all [worst_slack -min] [total_negative_slack -min]]
  }
  close $report
  puts [exec cat $flow_dir/${name}_timing.rpt]
  report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew cap fanout} > $flow_dir/${name}_paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 -fields {slew cap fanout} >> $flow_dir/${name}_paths.rpt
}
