source $::env(FLOW_DIR)/load.tcl
load_stage 5_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# CAPACITY
# Lower layers lose a share of their tracks to pin access and the rails.
foreach layer $route_adjusted_layers {
  set_global_routing_layer_adjustment $layer $route_adjustment
}

# GLOBAL ROUTE
file delete -force $build/6_groute_congestion.rpt
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $build/6_groute_congestion.rpt -verbose
write_guides $build/6_groute.guide

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max > $build/6_groute_timing.rpt
report_tns >> $build/6_groute_timing.rpt
report_worst_slack -min >> $build/6_groute_timing.rpt

save_stage 6_groute
