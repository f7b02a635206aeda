# Clocks of the bad block (ps)
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_sw -period 1600 [get_ports clk_sw]
create_clock -name clk_shift -period 10000 [get_ports clk_shift]
set_clock_groups -asynchronous -group clk_core -group clk_sw -group clk_shift
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
