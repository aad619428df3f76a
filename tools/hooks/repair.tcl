# HOLD REPAIR
# The router's repair pads endpoints that already meet the hold margin,
# which cost thousands of buffers a level. Only endpoints under the margin
# are repaired.
set hold_repair_options {-hold_missed_only}
