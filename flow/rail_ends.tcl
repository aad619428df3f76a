# RAIL ENDS
# Where rows stop beside a memory or at a channel, the first M5 strap of a
# net can lie just past the rail's end, so that the grid puts no stack on
# it and the rail's end hangs bare up to the next stack inside the rows. A
# cell there draws its current along the bare rail alone. Each such rail
# runs on in M2 to the strap past its end, and gets the grid's own stack
# from M2 to M5 there, copied from a stack of the same net. A strap that
# stops short of the rail runs on to it. A rail end is left as it is where
# its stub is short enough, where no strap of its net lies within one strap
# pitch past it, or where the way there comes within rail_end_clearance of
# a macro. The bare rail stub check reads the result.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m2 [$tech findLayer M2]
set m5 [$tech findLayer M5]
set stub_limit [expr {round(($strap_m5_pitch / 2 + 1.5 * $strap_m5_width + $strap_m5_spacing) * $dbu)}]
set reach [expr {round($strap_m5_pitch * $dbu)}]
set clearance [expr {round($rail_end_clearance * $dbu)}]

proc rail_um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

proc clear_of_macros {x0 y0 x1 y1} {
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

set tied 0
set tied_at [dict create]
set extended 0
set left_bare 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set stacks [dict create]
  set straps {}
  set patches {}
  set template {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        dict lappend stacks "$x $y" [list [[$via getBottomLayer] getName] $box]
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {$layer eq "M5" && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {$layer in {M3 M4} && [$box getDX] < 500 && [$box getDY] < 500} {
        lappend patches $box
      }
    }
  }
  # The stack template: the vias of one point with cuts from M2 up to M5,
  # and the small patches that the grid puts between them.
  dict for {point vias} $stacks {
    set bottoms [lsort [lmap entry $vias {lindex $entry 0}]]
    if {$bottoms eq {M2 M3 M4}} {
      lassign $point px py
      set template [lmap entry [lsort -index 0 $vias] {
        set box [lindex $entry 1]
        expr {[$box getBlockVia] ne "NULL" ? [list via [$box getBlockVia]] : [list via [$box getTechVia]]}
      }]
      foreach box $patches {
        if {[$box xMin] < $px && [$box xMax] > $px && [$box yMin] < $py && [$box yMax] > $py} {
          lappend template [list patch [$box getTechLayer] [expr {[$box xMin] - $px}] [expr {[$box yMin] - $py}] \
            [expr {[$box xMax] - $px}] [expr {[$box yMax] - $py}] [$box getWireShapeType]]
        }
      }
      break
    }
  }
  if {[llength [lsearch -all -index 0 $template via]] != 3} {
    error "rail ends: no stack from M2 to M5 on $net_name to copy"
  }
  # Stack positions by rail height.
  set on_rail [dict create]
  dict for {point vias} $stacks {
    lassign $point x y
    foreach entry $vias {
      if {[lindex $entry 0] eq "M2"} {
        dict lappend on_rail $y $x
      }
    }
  }
  foreach rail $rails {
    lassign $rail swire x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    set xs {}
    if {[dict exists $on_rail $y]} {
      foreach x [dict get $on_rail $y] {
        if {$x >= $x0 && $x <= $x1} {
          lappend xs $x
        }
      }
    }
    set xs [lsort -integer $xs]
    if {[llength $xs] == 0} {
      continue
    }
    foreach side {west east} {
      if {$side eq "west"} {
        set stub [expr {[lindex $xs 0] - $x0}]
      } else {
        set stub [expr {$x1 - [lindex $xs end]}]
      }
      if {$stub <= $stub_limit} {
        continue
      }
      # The nearest strap of the net past the end that spans the rail.
      # A strap that stops short of the rail, as the grid trims a strap
      # past its last stack, runs on to it.
      set best ""
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        set gap [expr {max(0, $sy0 - $y0, $y1 - $sy1)}]
        set centre [expr {($sx0 + $sx1) / 2}]
        set distance [expr {$side eq "west" ? $x0 - $centre : $centre - $x1}]
        if {$distance <= 0 || $distance > $reach || $gap > $reach} {
          continue
        }
        if {$best eq "" || $distance + $gap < [lindex $best 0] + [lindex $best 4]} {
          set best [list $distance $centre $sx0 $sx1 $gap $sy0 $sy1]
        }
      }
      if {$best eq ""} {
        incr left_bare
        puts "RAIL END $net_name y [rail_um $y] $side x [rail_um [expr {$side eq "west" ? $x0 : $x1}]]: [rail_um $stub] um bare, no strap of its net within reach"
        continue
      }
      lassign $best distance centre sx0 sx1 gap sy0 sy1
      set ex0 [expr {$side eq "west" ? $sx0 : $x1}]
      set ex1 [expr {$side eq "west" ? $x0 : $sx1}]
      set strap_low [expr {min($sy0, $y0)}]
      set strap_high [expr {max($sy1, $y1)}]
      if {![clear_of_macros $ex0 $y0 $ex1 $y1] || ![clear_of_macros $sx0 $strap_low $sx1 $strap_high]} {
        incr left_bare
        puts "RAIL END $net_name y [rail_um $y] $side x [rail_um [expr {$side eq "west" ? $x0 : $x1}]]: [rail_um $stub] um bare, the strap lies too near a macro"
        continue
      }
      odb::dbSBox_create $swire $m2 $ex0 $y0 $ex1 $y1 FOLLOWPIN
      if {$gap > 0} {
        odb::dbSBox_create $swire $m5 $sx0 $strap_low $sx1 $strap_high STRIPE
        lappend straps [list $sx0 $strap_low $sx1 $strap_high]
        incr extended
      }
      foreach entry $template {
        if {[lindex $entry 0] eq "via"} {
          odb::dbSBox_create $swire [lindex $entry 1] $centre $y STRIPE
        } else {
          lassign $entry kind layer dx0 dy0 dx1 dy1 type
          odb::dbSBox_create $swire $layer [expr {$centre + $dx0}] [expr {$y + $dy0}] \
            [expr {$centre + $dx1}] [expr {$y + $dy1}] $type
        }
      }
      dict incr tied_at "$side [rail_um [expr {$side eq "west" ? $x0 : $x1}]]"
      incr tied
    }
  }
}
dict for {end count} $tied_at {
  puts "RAIL TIES $count at the $end um end"
}
puts "RAIL ENDS $tied rail ends run on to a strap, $extended straps run on to a rail, $left_bare left bare past the stub limit of [rail_um $stub_limit] um"
