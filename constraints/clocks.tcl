# Clocks, ports and uncertainty (ps)

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_sw -period 1600 [get_ports clk_sw]
create_clock -name clk_shift -period 10000 [get_ports clk_shift]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 48 [get_clocks clk_sw]
set_clock_uncertainty -setup 300 [get_clocks clk_shift]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_sw clk_shift}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_core clk_sw clk_shift}]
}
