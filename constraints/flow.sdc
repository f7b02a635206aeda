# Layout flow: all modes at once
set constraints_dir [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl
source $constraints_dir/clocks.tcl

# test_mode and scan_en stay free, so every register sees its functional
# clock and clk_shift through the controller mux, and hold repair covers the
# shift paths. The two never reach a register together, so the pair is
# logically exclusive. That also cuts the test ports' paths into the
# functional clocks, which the capture mode bounds.
set_clock_groups -logically_exclusive -group {clk_core clk_sw} -group {clk_shift}

source $constraints_dir/ports_drive.tcl
set stream_clock clk_sw
source $constraints_dir/ports_stream.tcl
set link_clock clk_core
source $constraints_dir/ports_link.tcl
source $constraints_dir/ports_test.tcl

# The resets get a nominal input delay in this file only, so that the layout
# timer counts their synchronizers' first stages as constrained. The bound in
# crossings.tcl replaces it on every path. The sign-off modes leave it out,
# since the specification gives the resets no budget.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_sw 0 [get_ports rst_sw_n]

source $constraints_dir/crossings.tcl
source $constraints_dir/derates.tcl
