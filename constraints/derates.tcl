# On-chip variation

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM and register file macros have a typical view only, so their own
# delays get 10% either way in place of the 5% above.
set typical_only_macros [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only_macros
set_timing_derate -cell_delay -late 1.10 $typical_only_macros
