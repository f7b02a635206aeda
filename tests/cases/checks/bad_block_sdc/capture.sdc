# Capture mode of the bad block
source [file join [file dirname [file normalize [info script]]] clocks.tcl]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_pins {u_occ_core/u_select_latch/u_cell/Q u_occ_sw/u_select_latch/u_cell/Q}]
