source $::env(FLOW_DIR)/load.tcl

read_libraries
read_verilog $build/1_synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# OUTLINE
source $::env(FLOW_DIR)/outline_$design.tcl
puts [format "OUTLINE %s die %.3f x %.3f um, core %.3f x %.3f um" $design \
  $die_width $die_height $core_width $core_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
source $::env(FLOW_DIR)/macros_$design.tcl

# ROWS AND TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $row_halo -halo_width_y $row_halo

# PINS
source $::env(FLOW_DIR)/pins_$design.tcl

# SCAN FLOPS
source $::env(FLOW_DIR)/scan_swap.tcl

# SPARE CELLS
source $::env(FLOW_DIR)/spares.tcl

save_stage 2_floorplan
