# NoC link ports, 550 ps outside the west edge and 450 ps outside the east
# edge, on the clock named by link_clock (clk_core, or clk_shift in shift mode)

set link_reference [at_mean_arrival $link_clock]

set west_ports [get_ports {noc_w_data[*]}]
set_input_delay {*}$link_reference -max 550 $west_ports
set_input_delay {*}$link_reference -min 0 $west_ports
set west_ports [get_ports {noc_w_credit[*]}]
set_output_delay {*}$link_reference -max 550 $west_ports
set_output_delay {*}$link_reference -min 0 $west_ports

set east_ports [get_ports {noc_e_credit[*]}]
set_input_delay {*}$link_reference -max 450 $east_ports
set_input_delay {*}$link_reference -min 0 $east_ports
set east_ports [get_ports {noc_e_data[*]}]
set_output_delay {*}$link_reference -max 450 $east_ports
set_output_delay {*}$link_reference -min 0 $east_ports
