source $::env(FLOW_DIR)/settings/$::env(DESIGN).tcl
set platform $::env(PLATFORM_DIR)
set build $::env(LEVEL_DIR)
set images $::env(IMAGE_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $build/7_groute.def
set width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set resolution [expr {$width / 800.0}]

# LAYOUT
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $images/$::env(DESIGN)_layout.png

# CONGESTION
# The map is the routing demand estimated from the placed wires (RUDY) on
# the router's layers. Route guides read back do not fill a congestion map,
# and a second global route of the top here ran over ten minutes or stopped
# on an edge count. The overflow that counts is the router's own.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer $route_adjusted_layers {
  set_global_routing_layer_adjustment $layer $route_adjustment
}
save_image -resolution $resolution \
  -display_option {Nets/* false} -display_option {Instances/StdCells/* false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $images/$::env(DESIGN)_congestion.png
