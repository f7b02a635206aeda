# Timing model of one mode at one corner, and the abstract once

source [file join [file dirname [info script]] common.tcl]

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
read_timing_libraries $corner
read_db $flow_dir/final.odb
source $platform_dir/setRC.tcl
read_spef $flow_dir/final.spef

# The model's constraints have no set_driving_cell. A driving cell would be counted into
# every arc of the model, and the top adds its own.
read_sdc $views_dir/${design_name}_${mode}_model.sdc
write_timing_model -library_name ${design_name}_${mode}_$corner -cell_name $design_name \
  $views_dir/${design_name}_${mode}_$corner.lib

if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef $views_dir/$design_name.lef
}
