source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage 6_cts {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

# CAPACITY
# Lower layers lose a share of their tracks to pin access and the rails.
foreach layer $route_adjusted_layers {
  set_global_routing_layer_adjustment $layer $route_adjustment
}

# GLOBAL ROUTE
file delete -force $build/7_groute_congestion.rpt
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $build/7_groute_congestion.rpt -verbose

# REPAIR ON ROUTE PARASITICS
# The cells that the repair adds are routed incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

# SLEW
# Extraction reads up to a fifth more slew than the route estimate, so the
# pass aims at 250 ps against the limit of 320 ps.
repair_slow_nets 250 $build/7_groute_slew {estimate_parasitics -global_routing}
detailed_placement
global_route -end_incremental -congestion_report_file $build/7_groute_congestion.rpt

# ANTENNAS
# The kit's technology LEF holds no antenna rules, so the check is kept to
# show that nothing is left for a diode.
set antennas [check_antennas -report_file $build/7_groute_antenna.rpt]
puts "ANTENNA $antennas violations after global route"

# REPORTS
estimate_parasitics -global_routing
report_corner_slacks $build/7_groute_timing.rpt
report_worst_paths $build/7_groute_paths.rpt 30
report_clock_skew > $build/7_groute_skew.rpt

write_guides $build/7_groute.guide
save_stage 7_groute
