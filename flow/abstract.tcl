source $::env(FLOW_DIR)/load.tcl
load_stage 5_place
set corner $::env(CORNER)

# TIMING VIEW
estimate_parasitics -placement
write_timing_model -library_name svb_slice_$corner $build/svb_slice_$corner.lib

# LAYOUT ABSTRACT
# The same abstract serves every corner, so the slow session writes it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/svb_slice.lef
}
