source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "9_final"}]
load_stage $stage
set corner $::env(CORNER)
read_spef $build/$stage.spef
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $build}]

# TIMING VIEW
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# LAYOUT ABSTRACT
# The same abstract serves every corner, so the slow session writes it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
