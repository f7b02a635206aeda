# Scan and test control ports on clk_shift, 4 ns outside the block each way

set test_inputs [get_ports {test_mode test_capture_core test_capture_sw scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set test_reference [at_mean_arrival clk_shift]

set_input_delay {*}$test_reference -max 4000 $test_inputs
set_input_delay {*}$test_reference -min 0 $test_inputs
set_output_delay {*}$test_reference -max 4000 $test_outputs
set_output_delay {*}$test_reference -min 0 $test_outputs
