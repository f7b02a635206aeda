# Deliberate faults for the placement gate: only clk_core is created, so the
# other domains' registers are unclocked, and two constraints name nothing
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_input_delay 100 -clock clk_core [get_ports no_such_port]
set_false_path -from [get_pins no_such_instance/no_such_pin]
