# Power grid: rails, core straps, macro grids and the M8/M9 mesh

source [file join [file dirname [info script]] common.tcl]

load_stage $flow_dir/1_floorplan.odb

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $core_strap_width \
  -spacing [expr {$core_strap_pitch / 2.0 - $core_strap_width}] -pitch $core_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width \
  -spacing [expr {$m6_strap_pitch / 2.0 - $m6_strap_width}] -pitch $m6_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width \
  -spacing [expr {$m7_strap_pitch / 2.0 - $m7_strap_width}] -pitch $m7_strap_pitch -offset 3.0
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width \
  -spacing [expr {$mesh_strap_pitch / 2.0 - $mesh_strap_width}] -pitch $mesh_strap_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width \
  -spacing [expr {$mesh_strap_pitch / 2.0 - $mesh_strap_width}] -pitch $mesh_strap_pitch -offset 4.0

# The default vias between M6 and M7, and between M8 and M9, break the deck's cut spacing,
# so those two connections take an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Macro grids
# The macros' supply pins are M4 bars across the whole macro. M5 straps every 2 um catch
# every bar, including those of the 8 um wide register files, and join the core grid on M6.
# The grid's halo is half the row keep-out, so the core straps still reach the rails of
# the first row beside each macro.
set grid_halo [expr {$macro_halo / 2.0}]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 R180 MX MY} -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width \
  -spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}] -pitch $macro_strap_pitch -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
