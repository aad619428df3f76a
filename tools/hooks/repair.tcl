# HOLD REPAIR
# The router's repair pads endpoints that already meet the hold margin,
# which cost thousands of buffers a level. Only endpoints under the margin
# are repaired.
set hold_repair_options {-hold_missed_only}

# SETUP REPAIR ON ROUTE PARASITICS
# The router's setup repair ends with a finish that prices area up to 81
# times higher to close a near miss. On global-route estimates, which read
# the longest paths up to 50 ps worse than extraction does, that finish
# once added 13,637 buffers for 12 endpoints. The route stage repairs again
# on extracted wires, so the finish is left out here.
set route_setup_repair_options {-skip_last_gasp}
