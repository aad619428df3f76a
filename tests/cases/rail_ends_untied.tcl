# The top's grid without the rail-end ties: the floorplan of the level's
# build with the top's grid alone, for the bare rail stub check, which must
# fail on it. Every other grid setting is the level's.
source $::env(FLOW_DIR)/load.tcl
load_stage 2_floorplan
source $::env(FLOW_DIR)/pdn_$design.tcl
write_db $build/rail_ends_untied.odb
