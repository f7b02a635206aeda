# At-speed capture mode
set constraints_dir [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl
source $constraints_dir/clocks.tcl

# Both controller muxes on the gated PLL clocks. scan_en stays free, since it
# falls inside this mode, and its paths are bounded in test_control.tcl.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_pins {u_occ_core/u_select_latch/u_cell/Q u_occ_sw/u_select_latch/u_cell/Q}]

source $constraints_dir/ports_drive.tcl
set stream_clock clk_sw
source $constraints_dir/ports_stream.tcl
set link_clock clk_core
source $constraints_dir/ports_link.tcl
source $constraints_dir/ports_test.tcl
source $constraints_dir/test_control.tcl
source $constraints_dir/crossings.tcl
source $constraints_dir/derates.tcl
