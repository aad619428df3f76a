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
# on extracted wires, so the finish is left out here. Where an endpoint is
# still short after its passes, the repair then sizes and buffers every cell
# before detailed routing: one top with an endpoint 0.1 ps short took 11,230
# slew buffers (6.3 mW on the power-virus run). With -few_cells it changes
# only the cells of the failing paths.
set route_setup_repair_options {-skip_last_gasp -few_cells}
