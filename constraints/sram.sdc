# SRAM derates

# The SRAM views are typical only, so their delays carry 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
