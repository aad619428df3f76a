source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage 10_eco {slow fast}
read_spef $build/10_eco.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer $route_adjusted_layers {
  set_global_routing_layer_adjustment $layer $route_adjustment
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(ECO_STAGE)

source [file join [file dirname [file normalize [info script]]] change_list.tcl]

proc lookup {dictionary args} {
  set default [lindex $args end]
  set keys [lrange $args 0 end-1]
  if {[dict exists $dictionary {*}$keys]} {
    return [dict get $dictionary {*}$keys]
  }
  return $default
}

# Signal wire length of each net, by layer, in um.
proc wire_lengths {nets} {
  set lengths [dict create]
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) / double($::dbu)}]
      dict set lengths [$net getName] [[$shape getTechLayer] getName] \
        [expr {[lookup $lengths [$net getName] [[$shape getTechLayer] getName] 0.0] + $length}]
    }
  }
  return $lengths
}

report_followed $build/${stage}_paths_before.rpt

# PLACEMENT AT THE START
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set lengths_before [wire_lengths [$block getNets]]

# EDITS
# Every net whose pins change loses its wires and is routed again. The
# spare cells and tie nets that an edit touches lose their do-not-touch
# mark first, since the database refuses to rewire them otherwise.
global_route -start_incremental
set touched [dict create]
set report [open $build/${stage}_changes.rpt w]
foreach change $changes {
  lassign $change line verb name pin net_name
  switch $verb {
    net {
      if {[$block findNet $name] ne "NULL"} {
        error "change list line $line: net $name exists"
      }
      odb::dbNet_create $block $name
      puts $report "net $name"
    }
    disconnect {
      set iterm [find_iterm $name $pin $line]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "change list line $line: $name $pin is not connected"
      }
      [$iterm getInst] setDoNotTouch 0
      $net setDoNotTouch 0
      $iterm disconnect
      dict set touched [$net getName] $net
      puts $report "disconnect $name $pin from [$net getName]"
    }
    connect {
      set iterm [find_iterm $name $pin $line]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "change list line $line: no net $net_name"
      }
      if {[$iterm getNet] ne "NULL"} {
        error "change list line $line: $name $pin is still on [[$iterm getNet] getName]"
      }
      [$iterm getInst] setDoNotTouch 0
      $net setDoNotTouch 0
      $iterm connect $net
      dict set touched $net_name $net
      puts $report "connect $name $pin to $net_name"
    }
  }
}

# A net left with a driver and no load, or with loads and no driver, is
# taken as a mistake in the list.
dict for {net_name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "net $net_name has $drivers drivers and $loads loads after the edits"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "[dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer $route_top_layer \
  -output_drc $build/${stage}_route_drc.rpt -verbose 1

# RAIL TIES
# Supply metal that a list may add beside its edits, drawn clear of the
# signal wires just routed.
if {[info exists ::env(RAIL_TIES)] && $::env(RAIL_TIES) ne ""} {
  source [file join [file dirname [file normalize [info script]]] rail_ties.tcl]
}

set antennas [check_antennas -report_file $build/${stage}_antenna.rpt]
puts "ANTENNA $antennas violations after the metal ECO route"

# PLACEMENT AT THE END
# No cell may have been added, removed, moved, turned or resized.
set changed 0
foreach inst [$block getInsts] {
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne $place} {
    puts $report "placement changed: [$inst getName] $place"
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $places]} {
  error "$changed cells changed their place or master, [llength [$block getInsts]] against [dict size $places] cells"
}
check_placement -verbose

# WIRE LENGTH
# By layer, for the nets that the list touched and for all others, which
# the router may have moved to make room.
set lengths_after [wire_lengths [$block getNets]]
set added [dict create]
set moved_nets 0
foreach net_name [lsort -unique [concat [dict keys $lengths_before] [dict keys $lengths_after]]] {
  set before [lookup $lengths_before $net_name {}]
  set after [lookup $lengths_after $net_name {}]
  if {$before eq $after} {
    continue
  }
  set group [expr {[dict exists $touched $net_name] ? "changed" : "other"}]
  if {$group eq "other"} {
    incr moved_nets
  }
  foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set delta [expr {[lookup $after $layer 0.0] - [lookup $before $layer 0.0]}]
    dict set added $group $layer [expr {[lookup $added $group $layer 0.0] + $delta}]
  }
  if {$group eq "changed"} {
    puts $report [format "wire %-40s %s" $net_name [lmap {layer length} $after {format "%s %.3f" $layer $length}]]
  }
}
foreach group {changed other} {
  set total 0.0
  set line {}
  foreach layer [lsort [dict keys [lookup $added $group {}]]] {
    set delta [dict get $added $group $layer]
    set total [expr {$total + $delta}]
    lappend line [format "%s %+.3f" $layer $delta]
  }
  puts $report [format "wire added on %s nets: %+.3f um (%s)" $group $total [join $line ", "]]
}
puts $report "$moved_nets other nets rewired by the router"
close $report

# DESIGN RULES
drt::check_drc -output_file $build/${stage}_drc.rpt
set channel [open $build/${stage}_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "DRC $violations violations"

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage $stage

# EXTRACTION AND TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
read_spef $build/$stage.spef
report_corner_slacks $build/${stage}_timing.rpt
report_worst_paths $build/${stage}_paths.rpt 30
report_followed $build/${stage}_paths_after.rpt

# HAND-OFF VIEWS
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/$stage.v
write_sdc $build/$stage.sdc
