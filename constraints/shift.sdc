# Scan shift mode
set constraints_dir [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl
source $constraints_dir/clocks.tcl

# Both controller muxes on clk_shift. The select latch output is held as
# well, because a constant does not pass through the latch.
set_case_analysis 1 [get_ports {test_mode scan_en}]
set_case_analysis 1 [get_pins {u_occ_core/u_select_latch/u_cell/Q u_occ_sw/u_select_latch/u_cell/Q}]

# Every register shifts on clk_shift here, and so do the neighbours' scan
# cells on the other side of the stream and link ports, so these ports are
# timed against clk_shift with their functional budgets.
source $constraints_dir/ports_drive.tcl
set stream_clock clk_shift
source $constraints_dir/ports_stream.tcl
set link_clock clk_shift
source $constraints_dir/ports_link.tcl
source $constraints_dir/ports_test.tcl
source $constraints_dir/test_control.tcl
source $constraints_dir/crossings.tcl
source $constraints_dir/derates.tcl
