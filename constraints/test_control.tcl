# Test control into the functional clocks, every mode

# The controller's pulse logic reads test_capture_* on the raw PLL clock in
# the cycle after its synchronized select falls. That is two functional
# cycles after the select latch opens at the earliest, and the latch opens
# only once clk_shift has fallen, after the 4 ns outside the block. So the
# bound is 4 ns plus two functional cycles.
set_max_delay -ignore_clock_latency -from [get_ports test_capture_core] -to [get_clocks clk_core] 6000
set_max_delay -ignore_clock_latency -from [get_ports test_capture_sw] -to [get_clocks clk_sw] 7200

# The tester sets test_capture_* before scan_en falls and holds it through the
# window, so its hold against a functional edge means nothing.
set_false_path -hold -from [get_ports {test_capture_core test_capture_sw}] -to [get_clocks {clk_core clk_sw}]

# The rest applies once the flow has swapped in scan cells.
set scan_cells [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_cells]} {

  # scan_en falls inside capture mode and must reach every SE pin before the
  # first capture pulse, which comes seven functional cycles after the latch
  # opens at the earliest. We bound it by the 4 ns outside plus the
  # controller's settling wait of four functional cycles.
  set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_core] 8000
  set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_sw] 10400

  # scan_en changes only while the functional clocks are gated off, so its
  # hold against them means nothing.
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks {clk_core clk_sw}]

  # scan_in and scan_out carry data only on clk_shift edges. Where a chain
  # cell runs on a functional clock (func and capture), its SI and QN paths
  # to the ports are bounded by one clk_shift period.
  set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks {clk_core clk_sw}] 10000
  set_max_delay -ignore_clock_latency -from [get_clocks {clk_core clk_sw}] -to [get_ports {scan_out[*]}] 10000

  # These inputs are asynchronous to the functional clocks, since the tester
  # drives them on clk_shift and holds them through a capture window, so a
  # hold check against a functional edge means nothing. The bounds above stay.
  set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks {clk_core clk_sw}]
  set_false_path -hold -from [get_clocks {clk_core clk_sw}] -to [get_ports {scan_out[*]}]
}
