source $::env(FLOW_DIR)/load.tcl
load_stage 3_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
# A quick wire-length placement gives the flop locations for stitching.
global_placement -density $place_density -skip_io

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density {*}$place_options
detailed_placement

# CHECKS
source $::env(FLOW_DIR)/checks.tcl

save_stage 4_gplace
