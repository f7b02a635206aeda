# Functional mode
set constraints_dir [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl
source $constraints_dir/clocks.tcl

# Test logic idle: both controller muxes on the PLL side, gates open
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_pins {u_occ_core/u_select_latch/u_cell/Q u_occ_sw/u_select_latch/u_cell/Q}]

source $constraints_dir/ports_drive.tcl
set stream_clock clk_sw
source $constraints_dir/ports_stream.tcl
set link_clock clk_core
source $constraints_dir/ports_link.tcl
# The test ports have no budget in this mode. What test_capture_* and the
# scan ports reach on the functional clocks is bounded below.
source $constraints_dir/test_control.tcl
source $constraints_dir/crossings.tcl
source $constraints_dir/derates.tcl
