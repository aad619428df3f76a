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

# PAYLOAD BANKS
# Bank 0 runs along the north edge and bank 1 along the south edge, turned
# so that their pins face the logic between them.
set banks [macros_of fakeram_256x64]
if {[llength $banks] != 4} {
  error "expected 4 payload bank macros, found [llength $banks]"
}
lassign [footprint [lindex $banks 0]] bank_width bank_height
set row_right [expr {$core_right - $port_strip}]
set north_y [expr {$core_top - $bank_width}]
set south_y $core_bottom
foreach name [lrange $banks 0 1] x [list [expr {$row_right - 2 * $bank_height}] [expr {$row_right - $bank_height}]] {
  place_macro -macro_name $name -location [list $x $north_y] -orientation R90
}
foreach name [lrange $banks 2 3] x [list [expr {$row_right - 2 * $bank_height}] [expr {$row_right - $bank_height}]] {
  place_macro -macro_name $name -location [list $x $south_y] -orientation R270
}

# VIEW FIFO
# One register file continues each bank row to the west.
set fifo [macros_of fakeregfile_64x64]
if {[llength $fifo] != 2} {
  error "expected 2 view FIFO macros, found [llength $fifo]"
}
lassign [footprint [lindex $fifo 0]] fifo_width fifo_height
set fifo_x [expr {$row_right - 2 * $bank_height - $bank_gap - $fifo_height}]
place_macro -macro_name [lindex $fifo 0] -location [list $fifo_x [expr {$core_top - $fifo_width}]] -orientation R90
place_macro -macro_name [lindex $fifo 1] -location [list $fifo_x $core_bottom] -orientation R270

# The halos are hard blockages, so that no cell lands in the pin channels.
set halo [expr {round($macro_halo * $dbu)}]
foreach name [concat $banks $fifo] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  set box [$inst getBBox]
  puts [format "MACRO %-40s %-6s %8.3f %8.3f %8.3f %8.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
