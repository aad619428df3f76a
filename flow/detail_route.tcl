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

# NAMED REPAIRS
# Where sign-off still finds a near miss behind the repairs, a level's
# settings may give listed cells another master (route_resize, instance and
# master) and put a strong buffer halfway along a listed net (route_split).
if {[info exists route_resize]} {
  foreach {name master_name} $route_resize {
    set inst [[ord::get_db_block] findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "route_resize: no instance $name or no master $master_name"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
    puts "RESIZE $name to $master_name"
  }
}
if {[info exists route_split]} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach net_name $route_split {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
      error "route_split: no net $net_name"
    }
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {[$iterm isOutputSignal]} {
        set driver [list $pin_x $pin_y]
      } else {
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin_x $pin_y]
      }
    }
    # The loads in the far half of the net move behind the new buffer,
    # which stands halfway to them.
    set reach 0.0
    foreach load $loads {
      lassign $load pin pin_x pin_y
      set reach [expr {max($reach, abs($pin_x - [lindex $driver 0]) + abs($pin_y - [lindex $driver 1]))}]
    }
    set far {}
    set x 0.0
    set y 0.0
    foreach load $loads {
      lassign $load pin pin_x pin_y
      if {abs($pin_x - [lindex $driver 0]) + abs($pin_y - [lindex $driver 1]) > $reach / 2} {
        lappend far $pin
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
      }
    }
    set location [list [expr {([lindex $driver 0] + $x / [llength $far]) / 2.0 / $dbu}] \
      [expr {([lindex $driver 1] + $y / [llength $far]) / 2.0 / $dbu}]]
    set kept {}
    foreach pin $far {
      set load [[[ord::get_db_block] findITerm $pin] getInst]
      if {[$load isDoNotTouch]} {
        lappend kept $load
        $load setDoNotTouch 0
      }
    }
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $far] \
      -location $location -buffer_name split_buffer -net_name split_net]
    foreach load $kept {
      $load setDoNotTouch 1
    }
    puts "SPLIT $net_name at $location by [get_full_name $buffer] for [llength $far] loads"
  }
}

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
