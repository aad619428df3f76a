source $::env(FLOW_DIR)/load.tcl
source [file join [file dirname [info script]] ir_eco_$design.tcl]
set ::clock_tree_built 1
load_stage 9_final {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer $route_adjusted_layers {
  set_global_routing_layer_adjustment $layer $route_adjustment
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc um {units} {
  return [format %.3f [expr {$units / double($::dbu)}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

foreach name [concat $rail_stack $m5_m6_via $m6_m7_via $m7_m8_via] {
  if {[$block findVia $name] eq "NULL"} {
    error "the grid has no via $name"
  }
}

# REGIONS
# Each strap is sought within a region, which takes in the next strap of
# the grid on either side. Only wires there are read.
set band_width [dbu [expr {2 * $strap_m5_width + $strap_m5_spacing}]]
set slice_width [dbu [expr {2 * $strap_m7_width + $strap_m7_spacing}]]
set regions {}
foreach entry $band_straps {
  lassign $entry name low high bottom top
  lappend regions [list [expr {[dbu $low] - [dbu $strap_m5_pitch]}] [expr {[dbu $bottom] - [dbu 1]}] \
    [expr {[dbu $high] + $band_width + [dbu $strap_m5_pitch]}] [expr {[dbu $top] + [dbu 1]}]]
}
foreach name $slice_straps {
  set box [[$block findInst $name] getBBox]
  lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc in_regions {box} {
  foreach region $::regions {
    if {[overlaps $box $region]} {
      return 1
    }
  }
  return 0
}

# SUPPLY SHAPES
# Rails on M2, band straps on M6, the mesh on M8 and the slices' M6 pins,
# by net.
set supply [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [$via getName] eq [lindex $rail_stack end]} {
          lassign [$box getViaXY] x y
          if {[in_regions [list $x $y $x $y]]} {
            dict lappend supply $net_name/stack [list $x $y]
          }
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M2 M6 M8}} {
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[in_regions $rect]} {
        dict lappend supply $net_name/$layer $rect
      }
    }
  }
  foreach name $slice_straps {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] eq "M6"} {
          dict lappend supply $net_name/$name [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
}

proc supply_shapes {key} {
  if {[dict exists $::supply $key]} {
    return [dict get $::supply $key]
  }
  return {}
}

# TRACK USE
# Every routed signal shape in the regions, by layer. A via counts on
# both of its metal layers with its whole outline.
set signals [dict create]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {![in_regions $rect]} {
      continue
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      dict lappend signals $layer [list $net {*}$rect]
    }
  }
}

# PLANS
# A plan lists what a strap pair adds: {strap NET LAYER x0 y0 x1 y1} and
# {via NET NAME x y}. VSS lies west of VDD, as in the grid.
proc band_plan {west bottom top} {
  global strap_m5_width strap_m5_spacing rail_stack m5_m6_via
  set plan {}
  set width [dbu $strap_m5_width]
  set stacks 0
  foreach net_name {VSS VDD} x0 [list $west [expr {$west + $width + [dbu $strap_m5_spacing]}]] {
    set x1 [expr {$x0 + $width}]
    set center [expr {($x0 + $x1) / 2}]
    lappend plan [list strap $net_name M5 $x0 [dbu $bottom] $x1 [dbu $top]]
    # A stack needs the rail to run a little past its pads on both sides.
    foreach rail [supply_shapes $net_name/M2] {
      lassign $rail rx0 ry0 rx1 ry1
      set y [expr {($ry0 + $ry1) / 2}]
      if {$ry1 - $ry0 < [dbu 0.05] && $rx0 <= $x0 - [dbu 0.05] && $rx1 >= $x1 + [dbu 0.05] \
          && $y > [dbu $bottom] && $y < [dbu $top]} {
        foreach via $rail_stack {
          lappend plan [list via $net_name $via $center $y]
        }
        incr stacks
      }
    }
    foreach strap [supply_shapes $net_name/M6] {
      lassign $strap sx0 sy0 sx1 sy1
      set y [expr {($sy0 + $sy1) / 2}]
      if {$sx0 <= $x0 && $sx1 >= $x1 && $sy0 >= [dbu $bottom] && $sy1 <= [dbu $top]} {
        lappend plan [list via $net_name $m5_m6_via $center $y]
      }
    }
  }
  return [list $plan $stacks]
}

proc slice_plan {name} {
  global strap_m7_width strap_m7_spacing m6_m7_via m7_m8_via block
  set plan {}
  set pins [concat [supply_shapes VDD/$name] [supply_shapes VSS/$name]]
  set sum 0
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    incr sum [expr {($x0 + $x1) / 2}]
  }
  set middle [expr {$sum / [llength $pins]}]
  set width [dbu $strap_m7_width]
  set west [expr {$middle - ([dbu $strap_m7_spacing] + 2 * $width) / 2}]
  set box [[$block findInst $name] getBBox]
  foreach net_name {VSS VDD} x0 [list $west [expr {$west + $width + [dbu $strap_m7_spacing]}]] {
    set x1 [expr {$x0 + $width}]
    set center [expr {($x0 + $x1) / 2}]
    set bottom [$box yMax]
    set top [$box yMin]
    foreach pin [supply_shapes $net_name/$name] {
      lassign $pin px0 py0 px1 py1
      if {$px0 <= $x0 && $px1 >= $x1} {
        lappend plan [list via $net_name $m6_m7_via $center [expr {($py0 + $py1) / 2}]]
        set bottom [expr {min($bottom, $py0)}]
        set top [expr {max($top, $py1)}]
      }
    }
    foreach strap [supply_shapes $net_name/M8] {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 <= $x0 && $sx1 >= $x1 && $sy0 >= $bottom && $sy1 <= $top} {
        lappend plan [list via $net_name $m7_m8_via $center [expr {($sy0 + $sy1) / 2}]]
      }
    }
    lappend plan [list strap $net_name M7 $x0 $bottom $x1 $top]
  }
  return $plan
}

# The metal that a plan puts on each routing layer.
proc plan_boxes {plan} {
  set boxes [dict create]
  foreach item $plan {
    if {[lindex $item 0] eq "strap"} {
      lassign $item kind net_name layer x0 y0 x1 y1
      dict lappend boxes $layer [list $x0 $y0 $x1 $y1]
      continue
    }
    lassign $item kind net_name via_name x y
    foreach box [[$::block findVia $via_name] getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      dict lappend boxes [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# Routed nets whose wires come within a pitch of a plan's metal, with the
# weight that each costs.
proc displaced_nets {plan} {
  global signals clock_net_weight tech
  set nets [dict create]
  dict for {layer boxes} [plan_boxes $plan] {
    if {![dict exists $signals $layer]} {
      continue
    }
    set margin [[$tech findLayer $layer] getPitch]
    set low [lindex $boxes 0 0]
    set high [lindex $boxes 0 2]
    set grown {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set low [expr {min($low, $x0 - $margin)}]
      set high [expr {max($high, $x1 + $margin)}]
      lappend grown [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
    foreach signal [dict get $signals $layer] {
      lassign $signal net sx0 sy0 sx1 sy1
      if {$sx1 <= $low || $sx0 >= $high || [dict exists $nets $net]} {
        continue
      }
      foreach box $grown {
        if {[overlaps [lrange $signal 1 4] $box]} {
          dict set nets $net [expr {[$net getSigType] eq "CLOCK" ? $clock_net_weight : 1}]
          break
        }
      }
    }
  }
  return $nets
}

proc cost {nets} {
  set sum 0
  dict for {net weight} $nets {
    incr sum $weight
  }
  return $sum
}

# CHOICE OF PLACES
# Each band pair takes the place in its window that displaces the fewest
# routed nets and keeps a stack on every rail the window offers.
set report [open $build/10_eco_straps.rpt w]
set chosen {}
set crowded {}
foreach entry $band_straps {
  lassign $entry name low high bottom top nearer
  set best {}
  set most 0
  for {set west [dbu $low]} {$west <= [dbu $high]} {incr west [dbu 0.048]} {
    lassign [band_plan $west $bottom $top] plan stacks
    set most [expr {max($most, $stacks)}]
    set nets [displaced_nets $plan]
    set distance [expr {$nearer eq "low" ? $west - [dbu $low] : [dbu $high] - $west}]
    lappend best [list $stacks [cost $nets] $distance $west $plan $nets]
  }
  set best [lsort -integer -index 2 $best]
  set best [lsort -integer -index 1 $best]
  set best [lsearch -all -inline -index 0 -exact $best $most]
  lassign [lindex $best 0] stacks weight distance west plan nets
  if {$weight > $strap_net_limit} {
    puts $report "$name left out: $weight routed nets at best"
    lappend crowded [list [dbu $low] [dbu $bottom] [expr {[dbu $high] + $band_width}] [dbu $top]]
    continue
  }
  puts $report [format "%-16s M5 west edge %s, %d stacks a rail, %d nets displaced (weight %d)" \
    $name [um $west] [expr {$stacks / 2}] [dict size $nets] $weight]
  lappend chosen [list $name $plan $nets]
}
foreach name $slice_straps {
  set plan [slice_plan $name]
  set nets [displaced_nets $plan]
  set landings [llength [lsearch -all -index 2 $plan $m6_m7_via]]
  puts $report [format "%-16s M7 at the pins' middle, %d landings, %d nets displaced" $name $landings [dict size $nets]]
  lappend chosen [list $name $plan $nets]
}

# EDITS
# The routes of the nets that the edits touch are renewed at the end.
global_route -start_incremental
set rerouted [dict create]

# CLOCK BUFFERS
# Where the band has no tracks to spare, the clock buffers at the row ends
# move to the nearest stacked strap.
set moved {}
if {!$move_clock_buffers} {
  set crowded {}
}
foreach window $crowded {
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $window]} {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock [string match BUF* [[$inst getMaster] getName]]
      }
    }
    set target ""
    foreach stack [supply_shapes VDD/stack] {
      lassign $stack sx sy
      if {abs($sy - $y) < [dbu 1.0] && abs($sx - $x) < [dbu $strap_m5_pitch]
          && ![overlaps [list $sx $sy [expr {$sx + 1}] [expr {$sy + 1}]] $window]
          && ($target eq "" || abs($sx - $x) < abs($target - $x))} {
        set target $sx
      }
    }
    if {$clock && $target ne ""} {
      lassign [$inst getLocation] from_x from_y
      lappend moved [list $inst $from_x $from_y $target]
    }
  }
}
# Each buffer takes the free row space nearest its stack, at most a strap
# pitch away, so that no other cell moves.
proc free_place {inst target y taken} {
  global block dbu strap_m5_pitch
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $y) > [dbu 1.1] || [$box xMax] < $target - [dbu $strap_m5_pitch]
        || [$box xMin] > $target + [dbu $strap_m5_pitch]} {
      continue
    }
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] origin
    set edges [list [list [$box xMin] [$box xMin]] [list [$box xMax] [$box xMax]]]
    foreach used [dict get $taken [$box yMin]] {
      if {[lindex $used 1] > [$box xMin] && [lindex $used 0] < [$box xMax]} {
        lappend edges $used
      }
    }
    set edges [lsort -integer -index 0 $edges]
    foreach left_used [lrange $edges 0 end-1] right_used [lrange $edges 1 end] {
      set low [lindex $left_used 1]
      set high [lindex $right_used 0]
      set x [expr {$target - $width / 2}]
      set x [expr {max($low, min($high - $width, $x))}]
      set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
      if {$x + $width > $high} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $target) + abs($row_y - $y)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $x [$box yMin] [$row getOrient]]
      }
    }
  }
  return $best
}

# UPSIZED CELLS
# Each cell of the level's eco_upsize list, {instance master ...}, takes the
# stronger master and the free row space nearest its place, as a moved
# clock buffer does.
set upsized {}
if {[info exists eco_upsize]} {
  foreach {name master_name} $eco_upsize {
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "eco_upsize: no instance $name or no master $master_name"
    }
    lassign [$inst getLocation] from_x from_y
    lappend upsized [list $inst $from_x $from_y [[$inst getMaster] getWidth] $master]
  }
}

if {[llength $moved] > 0 || [llength $upsized] > 0} {
  remove_fillers
  set taken [dict create]
  foreach row [$block getRows] {
    dict set taken [[$row getBBox] yMin] {}
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $taken [$box yMin]]} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set kept {}
  foreach move $moved {
    lassign $move inst from_x from_y target
    set place [free_place $inst $target [expr {$from_y + [[$inst getMaster] getHeight] / 2}] $taken]
    if {$place eq {} || [lindex $place 0] >= abs($from_x + [[$inst getMaster] getWidth] / 2 - $target)} {
      continue
    }
    lassign $place cost x y orient
    set row_cells [dict get $taken $from_y]
    set index [lsearch -exact $row_cells [list $from_x [expr {$from_x + [[$inst getMaster] getWidth]}]]]
    dict set taken $from_y [lreplace $row_cells $index $index]
    $inst setOrient $orient
    $inst setLocation $x $y
    dict lappend taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
    lappend kept $move
  }
  set moved $kept
  foreach size $upsized {
    lassign $size inst from_x from_y from_width master
    set row_cells [dict get $taken $from_y]
    set index [lsearch -exact $row_cells [list $from_x [expr {$from_x + $from_width}]]]
    dict set taken $from_y [lreplace $row_cells $index $index]
    set kept_fixed [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept_fixed
    set place [free_place $inst [expr {$from_x + $from_width / 2}] [expr {$from_y + [$master getHeight] / 2}] $taken]
    if {$place eq {}} {
      error "eco_upsize: no free row space near [$inst getName]"
    }
    lassign $place cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
    puts $report [format "%-16s sized to %s at %s %s" [$inst getName] [$master getName] [um $x] [um $y]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
}
foreach move $moved {
  lassign $move inst from_x from_y
  lassign [$inst getLocation] x y
  puts $report [format "%-16s moved from %s %s to %s %s" [$inst getName] [um $from_x] [um $from_y] [um $x] [um $y]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}

# STRAPS
# The new metal joins the supply nets as stripes, and the wires of the
# displaced nets are taken out and routed again.
foreach choice $chosen {
  lassign $choice name plan nets
  foreach net_name {VDD VSS} {
    set swires($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  }
  foreach item $plan {
    if {[lindex $item 0] eq "strap"} {
      lassign $item kind net_name layer x0 y0 x1 y1
      odb::dbSBox_create $swires($net_name) [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
      puts $report "  $net_name $layer [um $x0] [um $y0] [um $x1] [um $y1]"
    } else {
      lassign $item kind net_name via_name x y
      odb::dbSBox_create $swires($net_name) [$block findVia $via_name] $x $y STRIPE
    }
  }
  dict for {net weight} $nets {
    dict set rerouted [$net getName] $net
  }
}
dict for {net_name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "[dict size $rerouted] nets routed again"
close $report
global_route -end_incremental

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer $route_top_layer \
  -output_drc $build/10_eco_route_drc.rpt -verbose 1

set antennas [check_antennas -report_file $build/10_eco_antenna.rpt]
puts "ANTENNA $antennas violations after the ECO route"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# DESIGN RULES
drt::check_drc -output_file $build/10_eco_drc.rpt
set channel [open $build/10_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "DRC $violations violations"

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 10_eco

# EXTRACTION AND TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_eco.spef
read_spef $build/10_eco.spef
report_corner_slacks $build/10_eco_timing.rpt
report_worst_paths $build/10_eco_paths.rpt 30

# HAND-OFF VIEWS
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/10_eco.v
write_sdc $build/10_eco.sdc
