# AXI4-Stream ports, 640 ps outside the block each way, on the clock named
# by stream_clock (clk_sw, or clk_shift in shift mode)

set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid}]
set stream_reference [at_mean_arrival $stream_clock]

set_input_delay {*}$stream_reference -max 640 $stream_inputs
set_input_delay {*}$stream_reference -min 0 $stream_inputs
set_output_delay {*}$stream_reference -max 640 $stream_outputs
set_output_delay {*}$stream_reference -min 0 $stream_outputs
