# Places the small netlist of a bad case and writes its DEF (CASE_NETLIST, CASE_DEF)

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date
  }
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_verilog $::env(CASE_NETLIST)
link_design mirandela_pre

# A core far larger than the cells need
initialize_floorplan -site asap7sc7p5t -die_area {0 0 56.0 36.72} -core_area {2.16 2.16 53.84 34.56}
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# The register file at the east end, the cells in a loose grid in netlist order, then legalized
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column 0
set row 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setLocation [expr {round(40.0 * $dbu)}] [expr {round(4.32 * $dbu)}]
    $inst setPlacementStatus FIRM
    continue
  }
  $inst setLocation [expr {round((3.0 + 2.5 * $column) * $dbu)}] [expr {round((3.0 + 1.08 * $row) * $dbu)}]
  $inst setPlacementStatus PLACED
  incr column
  if {$column == 12} {
    set column 0
    incr row
  }
}
detailed_placement
check_placement

write_def $::env(CASE_DEF)
puts "CASE LAYOUT WRITTEN"
