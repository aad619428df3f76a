# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]

# MODE
# Scan shift: scan_en holds every chain in shift.
set_case_analysis 1 [get_ports scan_en]

# MARGINS, DRIVERS AND LOADS
source [file join [file dirname [info script]] svb_slice.common.sdc]

# SLICE PORTS (clk_core)
# The tester drives and samples every port with 3.0 ns each way.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
