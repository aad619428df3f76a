# CLOCKS
# The 1.15 GHz grade.
create_clock -name clk_core -period 870 [get_ports clk_core]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]

# MODE
# Memory BIST runs at speed with the macros on the BIST ports and the reset
# synchronizers in use. mbist_en is static, set before a BIST run and held
# through it, so each mode times one value of it.
set_case_analysis 1 [get_ports mbist_en]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# MARGINS, DRIVERS AND LOADS
source [file join [file dirname [info script]] svb_top.common.sdc]

# PORTS, CROSSINGS AND RESETS
source [file join [file dirname [info script]] svb_top_1150.at_speed.sdc]
