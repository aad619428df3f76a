source $::env(FLOW_DIR)/load.tcl
read_libraries
read_db $build/$::env(STAGE).odb

# Taps carry no logic and have no timing view.
write_verilog -remove_cells {TAPCELL*} $build/$::env(STAGE).v
