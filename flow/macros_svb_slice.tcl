set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc footprint {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# MEMORY COLUMNS
# The memories stand upright in three columns along the west edge, mirrored
# so that their M4 pins face east, toward the ports. Turned by 90 degrees
# their pins lie along a horizontal edge, where the via up from an M4 pin
# runs into the memory's own obstruction. Bank 0 takes the north end of the
# first two columns and bank 1 the south end, and the view FIFO register
# files stand in the third column, next to the logic.
set banks [macros_of fakeram_256x64]
if {[llength $banks] != 4} {
  error "expected 4 payload bank macros, found [llength $banks]"
}
lassign [footprint [lindex $banks 0]] bank_width bank_height
set fifo [macros_of fakeregfile_64x64]
if {[llength $fifo] != 2} {
  error "expected 2 view FIFO macros, found [llength $fifo]"
}
lassign [footprint [lindex $fifo 0]] fifo_width fifo_height

set column_x $core_left
foreach north [list [lindex $banks 0] [lindex $banks 1] [lindex $fifo 0]] \
        south [list [lindex $banks 2] [lindex $banks 3] [lindex $fifo 1]] {
  lassign [footprint $north] width height
  place_macro -macro_name $north -location [list $column_x [expr {$core_top - $height}]] -orientation MY
  place_macro -macro_name $south -location [list $column_x $core_bottom] -orientation MY
  set column_x [expr {$column_x + $width + $macro_channel}]
}

# The halos are hard blockages, so that no cell lands in the pin channels.
set halo [expr {round($macro_halo * $dbu)}]
foreach name [concat $banks $fifo] {
  set inst [$block findInst $name]
  snap_pins_to_tracks $inst
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  set box [$inst getBBox]
  puts [format "MACRO %-40s %-6s %8.3f %8.3f %8.3f %8.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
