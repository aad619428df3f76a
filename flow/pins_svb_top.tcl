# HOST PINS
# The south edge takes the host buses in the order of the pin file, spread
# evenly from west to east on the pin layer's tracks.
set channel [open $::env(PINS_FILE)]
set host_pins {}
while {[gets $channel line] >= 0} {
  if {![string match "#*" $line] && [string trim $line] ne ""} {
    lappend host_pins [string trim $line]
  }
}
close $channel

set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set track_pitch 0.048
set track_offset 0.012
set edge_margin 4.0
set step [expr {($die_right - $die_left - 2 * $edge_margin) / ([llength $host_pins] - 1)}]
set step [expr {floor($step / $track_pitch) * $track_pitch}]
set first [expr {($die_left + $die_right) / 2.0 - $step * ([llength $host_pins] - 1) / 2.0}]
set first [expr {$track_offset + round(($first - $track_offset) / $track_pitch) * $track_pitch}]
set index 0
foreach pin $host_pins {
  place_pin -pin_name $pin -layer $host_pin_layer -pin_size {0.024 0.5} \
    -location [list [expr {$first + $index * $step}] [expr {[$die yMin] / double($dbu) + 0.25}]]
  incr index
}
puts [format "PINS %d host pins on the south edge, %.3f um apart" [llength $host_pins] $step]

# NORTH PINS
# Clock, resets, ring, scan and BIST enter near the spine.
# A grade that drops into another's slot places them where that grade's
# abstract has them, from the list that the settings name
# (north_pin_places, written by scripts/pin_places.py).
if {[info exists north_pin_places]} {
  set channel [open [file join $::env(FLOW_DIR) .. $north_pin_places]]
  set placed 0
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "north pin places: the design has no pin $name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {round($x0 * $dbu)}] \
      [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus FIRM
    incr placed
  }
  close $channel
  puts "PINS $placed north pins placed from $north_pin_places"
} else {
  set centre [expr {$core_left + $slice_width + $spine_width / 2.0}]
  set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$centre - $north_pin_reach}] [expr {$centre + $north_pin_reach}]] \
    -pin_names [get_ports -quiet {clk_* rst_* ring_* scan_* test_mode mbist_*}]
  place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers
}
