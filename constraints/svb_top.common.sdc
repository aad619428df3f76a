# CLOCK MARGINS
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so they get twice the cells' derate.
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x34}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Hardened slices are timed by their abstract views and get the macros'
# derate. They have no view before the slice is laid out.
set slices [get_lib_cells -quiet */svb_slice]
if {[llength $slices] > 0} {
  set_timing_derate -early -cell_delay 0.90 $slices
  set_timing_derate -late -cell_delay 1.10 $slices
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
