# Shift mode of the bad block
source [file join [file dirname [file normalize [info script]]] clocks.tcl]
set_case_analysis 1 [get_ports {test_mode scan_en}]
set_case_analysis 1 [get_pins {u_occ_core/u_select_latch/u_cell/Q u_occ_sw/u_select_latch/u_cell/Q}]

# A clock-path slew limit, so that the check also judges the tree's slew
set_max_transition -clock_path 5 [all_clocks]
