# CLOCKS
# The 1.15 GHz grade.
create_clock -name clk_core -period 870 [get_ports clk_core]

# MODE
# Functional use keeps the scan shift and the memory BIST off. mbist_en is
# static, set before a BIST run and held through it, so each mode times one
# value of it.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

# MARGINS, DRIVERS AND LOADS
source [file join [file dirname [info script]] svb_slice.common.sdc]

# SLICE PORTS (clk_core)
# The top keeps 507 ps of each port path for its hub register, the wire
# across the spine and the skew between the two clock trees: the 943 ps
# grade's 550 ps scaled to the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 507 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 507 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
