# Asynchronous crossings and resets

# clk_core and clk_sw meet only in the two FIFOs: Gray pointers into two-flop
# synchronizers, and entries read two or more cycles after their pointer has
# crossed. The bound is the shorter period, so a Gray pointer never shows two
# steps at once. Hold between unrelated clocks means nothing.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sw] 1000
set_max_delay -ignore_clock_latency -from [get_clocks clk_sw] -to [get_clocks clk_core] 1000
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sw]
set_false_path -hold -from [get_clocks clk_sw] -to [get_clocks clk_core]

# Both resets are asynchronous, reach only the reset synchronizers of each
# domain and stay low for 16 ns at least. A bound of one clk_core period keeps
# the wires to the first stages short.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_sw_n}] 1000
set_false_path -hold -from [get_ports {rst_core_n rst_sw_n}]
