# HOST AND TEST PORTS (clk_core)
# The 1.15 GHz grade: the 943 ps grade's budgets scaled to the 870 ps period.
# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports -filter "direction == input" {in_* vw_* pl_* test_mode scan_* mbist_*}]
set core_outputs [get_ports -filter "direction == output" {in_* vw_* pl_* scan_* mbist_*}]
set_input_delay {*}$core_outside -max 350 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 387 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# RING PORTS (clk_ring)
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# CROSSINGS
# The core's configuration request reaches the ring node through a two-flop
# synchronizer, and the status words wait in registers that the core loads
# only as its request rises. Bound these paths to one core period without the
# clock trees, so every bit lands within a cycle of its qualifier.
set_max_delay 870 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# The acknowledge, the ring's ready level and the BIST start reach the core
# through two-flop synchronizers, and the configuration words wait in the ring
# node's holding register, stable while the acknowledge is high. Bound these
# paths to one core period as above.
set_max_delay 870 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# RESETS
# The reset pins assert asynchronously and are released through their
# synchronizers. Timing through the clear pins lets the bounds below follow
# the reset to the logic that it gates.
set sta_preset_clear_arcs_enabled 1

# A reset pin has no clock, so bound its path to the synchronizer and from
# there to every register that it reaches to one core period.
set_max_delay 870 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# The release is synchronized, so the pins need no hold or removal check.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# in_tready, vw_tvalid and pl_tvalid fall as soon as rst_core_n does, so that
# no transfer completes at the edge where a reset begins. The bound counts the
# host's 387 ps, which leaves the gate the 453 ps of a registered output.
set_max_delay 840 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports {in_tready vw_tvalid pl_tvalid}]

# ring_out_valid falls as soon as rst_ring_n does. The bound counts the next
# node's 2000 ps, which leaves the gate the 2970 ps of a registered ring output.
set_max_delay 4970 -ignore_clock_latency -from [get_ports rst_ring_n] -to [get_ports ring_out_valid]
