source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage 7_groute {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build/7_groute.guide

# DETAILED ROUTE
# Signal wires start on M2. A routed M1 wire over a cell pin changes the
# pin's width against the cell's V0, which the kit's deck flags.
detailed_route -bottom_routing_layer M2 -top_routing_layer $route_top_layer \
  -output_drc $build/8_route_drc.rpt -verbose 1

# REPAIR ON EXTRACTED PARASITICS
# Hold is repaired once more on the routed wires, and the new cells are
# routed incrementally.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_route_repair.spef
read_spef $build/8_route_repair.spef
report_corner_slacks $build/8_route_before_repair.rpt
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold $route_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $route_top_layer \
  -output_drc $build/8_route_drc.rpt -verbose 1

# ANTENNAS
set antennas [check_antennas -report_file $build/8_route_antenna.rpt]
puts "ANTENNA $antennas violations after detailed route"

# SPARE KEEP-OUTS
# The rings of blockage around the spare clusters give way to fill, or the
# clusters' wells would reach no tap.
set block [ord::get_db_block]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(eco_spare_[0-9]+)_} [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    if {[dict exists $clusters $cluster]} {
      lassign [dict get $clusters $cluster] x0 y0 x1 y1
      dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set reach [expr {round(($spare_keepout + 0.27) * [$block getDbUnitsPerMicron])}]
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  dict for {cluster bounds} $clusters {
    lassign $bounds x0 y0 x1 y1
    if {[$box xMin] >= $x0 - $reach && [$box xMax] <= $x1 + $reach && [$box yMin] >= $y0 - $reach && [$box yMax] <= $y1 + $reach} {
      odb::dbBlockage_destroy $blockage
      incr removed
      break
    }
  }
}
puts "SPARE $removed keep-out blockages removed before fill"

# FILL
# Decaps take the larger gaps, plain fillers the rest.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 8_route
