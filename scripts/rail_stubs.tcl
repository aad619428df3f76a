# BARE RAIL STUBS
# The longest piece of supply rail between a rail's end and the first via
# stack that takes it up to the straps. A cell on such a stub draws its
# current along the bare rail alone, which the interior of the grid never
# asks: there every rail point stands within half a strap pitch of a stack.
# The check reads each M2 rail of the stage's layout with the M2 to M3
# vias on it, prints the longest stub of each net, and fails where one is
# longer than the grid's own longest: half the M5 strap pitch, where the
# two nets' straps alternate one strap and its spacing more, to the middle
# of the next strap, and one placement site for the row ends.
source $::env(FLOW_DIR)/load.tcl
read_libraries
read_db $build/$::env(STAGE).odb

set rail_stub_limit [expr {$strap_m5_pitch / 2 + 1.5 * $strap_m5_width + $strap_m5_spacing + 0.054}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set worst_all 0
set over 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  # Rails and the vias that leave them upward, by rail height.
  set rails [dict create]
  set stacks [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set bottom ""
        if {[$box getTechVia] ne "NULL"} {
          set bottom [[[$box getTechVia] getBottomLayer] getName]
        } elseif {[$box getBlockVia] ne "NULL"} {
          set bottom [[[$box getBlockVia] getBottomLayer] getName]
        }
        if {$bottom eq "M2"} {
          lassign [$box getViaXY] x y
          dict lappend stacks $y $x
        }
        continue
      }
      if {[[$box getTechLayer] getName] ne "M2" || [$box getWireShapeType] ne "FOLLOWPIN"} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend rails $y [list [$box xMin] [$box xMax]]
    }
  }
  if {[dict size $rails] == 0} {
    error "$net_name has no M2 rails"
  }
  set worst 0
  set worst_at ""
  set rail_count 0
  foreach y [dict keys $rails] {
    set xs [lsort -integer [expr {[dict exists $stacks $y] ? [dict get $stacks $y] : {}}]]
    # Pieces of one rail that touch or overlap are one rail.
    set spans {}
    foreach span [lsort -integer -index 0 [dict get $rails $y]] {
      lassign $span x0 x1
      if {[llength $spans] > 0 && $x0 <= [lindex $spans end 1]} {
        lset spans end 1 [expr {max($x1, [lindex $spans end 1])}]
      } else {
        lappend spans $span
      }
    }
    foreach span $spans {
      lassign $span x0 x1
      incr rail_count
      set inside {}
      foreach x $xs {
        if {$x >= $x0 && $x <= $x1} {
          lappend inside $x
        }
      }
      if {[llength $inside] == 0} {
        set stubs [list [list [expr {$x1 - $x0}] $x0 "no stack"]]
      } else {
        set stubs [list [list [expr {[lindex $inside 0] - $x0}] $x0 "west end"] \
          [list [expr {$x1 - [lindex $inside end]}] $x1 "east end"]]
      }
      foreach stub $stubs {
        lassign $stub length x where
        if {$length > [expr {round($rail_stub_limit * $dbu)}]} {
          incr over
          if {$over <= 20} {
            puts "STUB $net_name rail y [um $y] $where x [um $x]: [um $length] um bare"
          }
        }
        if {$length > $worst} {
          set worst $length
          set worst_at "rail y [um $y], $where x [um $x]"
        }
      }
    }
  }
  puts [format "RAILS %s %d rail pieces, longest bare stub %s um at %s" $net_name $rail_count [um $worst] $worst_at]
  set worst_all [expr {max($worst_all, $worst)}]
}

if {$over > 0} {
  puts "FAIL rail stubs: $over rail ends more than [format %.3f $rail_stub_limit] um from a stack, the longest [um $worst_all] um"
  exit 1
}
puts "PASS rail stubs: the longest bare stub is [um $worst_all] um, at most [format %.3f $rail_stub_limit] um"
