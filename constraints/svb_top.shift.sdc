# CLOCKS
# The tester drives both clocks from one source during shift, so paths
# between them are timed as one clock, lockup latches included.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# MODE
# Scan shift: scan_en holds every chain in shift, and test_mode takes the
# reset pins straight to the registers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# MARGINS, DRIVERS AND LOADS
source [file join [file dirname [info script]] svb_top.common.sdc]

# PORTS
# The tester drives and samples every port with 3.0 ns each way, the resets
# too, since test_mode takes them past their synchronizers. Port delays count
# from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports -filter "direction == input" {in_* vw_* pl_* test_mode scan_* mbist_* rst_core_n}]
set core_outputs {}
foreach port [get_ports -filter "direction == output" {in_* vw_* pl_* scan_* mbist_*}] {
  if {[get_full_name $port] ne "scan_out\[71\]"} {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# The top's last chain takes the ring node's registers at its end, so its
# scan output leaves from the ring clock and is sampled against it.
set ring_outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_* rst_ring_n}]
set ring_outputs [get_ports {ring_out_* scan_out[71]}]
set_input_delay {*}$ring_outside -max 3000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# CROSSINGS
# The chain enters the ring node's registers from the core through a lockup
# latch, so no scan path runs from the ring clock to the core clock. What
# does is the functional crossing, which ends on a synchronizer or on a
# register that one qualifies, and is not read in shift. Its hold checks are
# left out as in functional use.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# RESETS
# With test_mode high each synchronizer's output is its pin ORed with its
# second stage, which the pin itself clears. The synchronizer registers are
# then masked, so their removal checks against the pins are left out.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}] -to [get_cells {u_core_reset.* u_ring_reset.*}]
