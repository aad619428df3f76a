# A grade's pictures carry its settings' name.
set name $::env(DESIGN)
if {[info exists ::env(SETTINGS)]} {
  set name $::env(SETTINGS)
}
source $::env(FLOW_DIR)/settings/$name.tcl
set platform $::env(PLATFORM_DIR)
set build $::env(LEVEL_DIR)
set images $::env(IMAGE_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $build/9_final.def
set width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set resolution [expr {$width / 1600.0}]

# LAYOUT
# The routed layout with its cells and signal and clock wires. Supply
# straps and fill would hide both.
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $images/${name}_layout.png

# DETAIL
# A window of the spine's foot shows the cells under the wires.
if {$::env(DESIGN) eq "svb_top"} {
  set core [ord::get_db_core]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
  set bottom [expr {[$core yMin] / double($dbu)}]
  save_image -resolution 0.015 -area [list [expr {$middle - 12}] $bottom [expr {$middle + 12}] [expr {$bottom + 14}]] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $images/${name}_detail.png
}

# CONGESTION
# The map is the routing demand estimated from the placed wires (RUDY) on
# the router's layers. Route guides read back do not fill a congestion map,
# and a second global route of the top here ran over ten minutes or stopped
# on an edge count. The overflow that counts is the router's own. Only the
# top's map is kept.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer $route_adjusted_layers {
  set_global_routing_layer_adjustment $layer $route_adjustment
}
if {$::env(DESIGN) eq "svb_top"} {
  save_image -resolution $resolution \
    -display_option {Nets/* false} -display_option {Instances/StdCells/* false} \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    $images/${name}_congestion.png
}
