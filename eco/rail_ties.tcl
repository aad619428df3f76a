# RAIL ENDS
# Each line ties one rail's row end to the M5 strap of its own net that
# stops just past it, where the power grid stage put no stack because the
# rail does not reach the strap:
#   net  rail y   row end  strap x0  strap x1  [M3 column x]
# With a column, single-cut vias go up a narrow M3 column at that x, for
# a strap whose middle is taken by a signal wire on M3.
set tech [ord::get_db_tech]
set rail_ends {}
set channel [open $::env(RAIL_TIES)]
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {[llength $words] in {5 6}} {
    lappend rail_ends $words
  } elseif {[llength $words] > 0} {
    error "rail ties: cannot read '$line'"
  }
}
close $channel

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc um {units} {
  return [format %.3f [expr {double($units) / $::dbu}]]
}

# GRID VIAS
# Half sizes are in database units, 1,000 to the micron here.
set rail_stack {VIA23_1_6_36_36 VIA34_1_4_58_52 via4_5_216_32_1_1_250_58}
foreach name $rail_stack {
  if {[$block findVia $name] eq "NULL"} {
    error "the grid has no via $name"
  }
}
set rail_half 9
set m3_half_width 99
set m3_via23_half 14
set m3_via34_half 17
set m4_half 12
set m4_half_length 108

# SIGNAL SHAPES
# Signal wires and vias near the rail ends, by layer, for the choice of
# the M4 landing.
set near {}
foreach entry $rail_ends {
  lassign $entry net_name rail_y end_x strap_x0 strap_x1
  lappend near [list [expr {[dbu [expr {min($end_x, $strap_x0)}]] - 500}] [expr {[dbu $rail_y] - 500}] \
    [expr {[dbu [expr {max($end_x, $strap_x1)}]] + 500}] [expr {[dbu $rail_y] + 500}]]
}

proc near_any {x0 y0 x1 y1} {
  foreach box $::near {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

set signals [dict create M2 {} M3 {} M4 {} M5 {}]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {![near_any [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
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
      if {[dict exists $signals $layer]} {
        dict lappend signals $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

proc clear_of {layer x0 y0 x1 y1} {
  set spacing [[$::tech findLayer $layer] getSpacing]
  foreach box [dict get $::signals $layer] {
    lassign $box bx0 by0 bx1 by1
    if {$x0 - $spacing < $bx1 && $bx0 < $x1 + $spacing && $y0 - $spacing < $by1 && $by0 < $y1 + $spacing} {
      return 0
    }
  }
  return 1
}

# TIES
# The M2 rail runs on to the strap. VIA23 sits on the rail, and VIA34 and
# the M4 to M5 via go where M4 is free, as near the rail as the spacing
# allows, joined to VIA23 by an M3 patch.
set added 0
foreach entry $rail_ends {
  lassign $entry net_name rail_y end_x strap_x0 strap_x1 column_x
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
    error "rail ties: $net_name is no supply net"
  }
  set y [dbu $rail_y]
  set x [expr {([dbu $strap_x0] + [dbu $strap_x1]) / 2}]
  set left [expr {min([dbu $end_x], [dbu $strap_x0])}]
  set right [expr {max([dbu $end_x], [dbu $strap_x1])}]
  if {$column_x eq ""} {
    set column $x
    set stack [lrange $rail_stack 0 1]
    set m3_half $m3_half_width
  } else {
    set column [dbu $column_x]
    set stack {VIA23 VIA34}
    set m3_half 9
  }

  set landing ""
  set steps {0}
  for {set step 4} {$step <= 240} {incr step 4} {
    lappend steps $step -$step
  }
  foreach step $steps {
    set candidate [expr {$y + $step}]
    set m3_low [expr {min($y - $m3_via23_half, $candidate - $m3_via34_half)}]
    set m3_high [expr {max($y + $m3_via23_half, $candidate + $m3_via34_half)}]
    if {[clear_of M4 [expr {$x - $m4_half_length}] [expr {$candidate - $m4_half}] \
          [expr {$x + $m4_half_length}] [expr {$candidate + $m4_half}]] &&
        [clear_of M3 [expr {$column - $m3_half}] $m3_low [expr {$column + $m3_half}] $m3_high] &&
        [clear_of M2 $left [expr {$y - $rail_half}] $right [expr {$y + $rail_half}]]} {
      set landing $candidate
      break
    }
  }
  if {$landing eq ""} {
    error "rail tie of $net_name at [um $x] [um $y]: no free M4 landing"
  }

  set wire [odb::dbSWire_create $net ROUTED]
  set m2 [$tech findLayer M2]
  set m3 [$tech findLayer M3]
  odb::dbSBox_create $wire $m2 $left [expr {$y - $rail_half}] $right [expr {$y + $rail_half}] STRIPE
  odb::dbSBox_create $wire $m3 [expr {$column - $m3_half}] [expr {min($y - $m3_via23_half, $landing - $m3_via34_half)}] \
    [expr {$column + $m3_half}] [expr {max($y + $m3_via23_half, $landing + $m3_via34_half)}] STRIPE
  foreach name $stack z [list $y $landing] {
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      odb::dbSBox_create $wire [$tech findVia $name] $column $z STRIPE
    } else {
      odb::dbSBox_create $wire $via $column $z STRIPE
    }
  }
  odb::dbSBox_create $wire [$block findVia [lindex $rail_stack 2]] $x $landing STRIPE
  puts "TIE $net_name rail [um $y], M2 [um $left] to [um $right], M3 at [um $column], M5 via at [um $x], M4 landing [um $landing]"
  incr added
}
puts "TIE $added of [llength $rail_ends] rail ends tied"
if {$added == 0} {
  error "rail ties: $::env(RAIL_TIES) holds no tie"
}

