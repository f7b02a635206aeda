# Capture mode of the bad block
source [file join [file dirname [file normalize [info script]]] clocks.tcl]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_pins {u_occ_core/u_select_latch/u_cell/Q u_occ_sw/u_select_latch/u_cell/Q}]

# scan_en comes 9.8 ns after clk_shift rises, so each select moves inside the
# setup uncertainty of the next rise at its mux
set_clock_uncertainty -setup 300 [get_clocks clk_shift]
set_input_delay -clock clk_shift 9800 [get_ports scan_en]
