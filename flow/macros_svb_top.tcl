set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set spine_left [expr {$core_left + $slice_width}]
set spine_right [expr {$spine_left + $spine_width}]
set lower_y [expr {$core_bottom + $band_height}]
set upper_y [expr {$lower_y + $slice_height + $slice_channel}]

proc on_grid {value step} {
  return [expr {round($value / $step) * $step}]
}

# The slices' pins lie on their own M4 and M6 tracks, which meet the top's
# only when a slice stands on a multiple of both pitches (0.048 and 0.064).
set slice_grid 0.192
set lower_y [expr {floor($lower_y / $slice_grid) * $slice_grid}]
set upper_y [expr {floor($upper_y / $slice_grid) * $slice_grid}]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# SLICES
# Slices are taken in name order, which is their index. Slices 1 and 3 are
# mirrored, so that every port edge faces the spine.
set slices [macros_of svb_slice]
if {[llength $slices] != 4} {
  error "expected 4 slices, found [llength $slices]"
}
foreach name $slices index {0 1 2 3} {
  set x [expr {$index % 2 ? $spine_right : $core_left}]
  set y [expr {$index < 2 ? $lower_y : $upper_y}]
  set orient [expr {$index % 2 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# REORDER BUFFER
# Each slice writes its own pair of register files, so the pairs of slices
# 0 and 2 go west of the foot and those of slices 1 and 3 east, under their
# slices. Each macro's pins face the foot.
set rob [macros_of fakeregfile_128x64]
if {[llength $rob] != 8} {
  error "expected 8 reorder buffer macros, found [llength $rob]"
}
set rob_west [concat [lsearch -all -inline -regexp $rob {slice\\?\[0\\?\]}] [lsearch -all -inline -regexp $rob {slice\\?\[2\\?\]}]]
set rob_east [concat [lsearch -all -inline -regexp $rob {slice\\?\[1\\?\]}] [lsearch -all -inline -regexp $rob {slice\\?\[3\\?\]}]]
if {[llength $rob_west] != 4 || [llength $rob_east] != 4} {
  error "reorder buffer macros not found by slice: $rob"
}
set rob_master [[ord::get_db] findMaster fakeregfile_128x64]
set rob_width [expr {double([$rob_master getWidth]) / $dbu}]
set rob_height [expr {double([$rob_master getHeight]) / $dbu}]
set rob_pitch [expr {$rob_width + $rob_channel}]
# A channel under the slices stays open for the wires that run along them,
# and the rest of the band lies under the macros for the pin registers.
set rob_y [on_grid [expr {$lower_y - $rob_top_gap - $rob_height}] $row_height]
foreach index {0 1 2 3} {
  set west_x [expr {$spine_left - $rob_channel - $rob_width - $index * $rob_pitch}]
  set east_x [expr {$spine_right + $rob_channel + $index * $rob_pitch}]
  place_macro -macro_name [lindex $rob_west $index] -location [list [on_grid $west_x $site_width] $rob_y] -orientation MY
  place_macro -macro_name [lindex $rob_east $index] -location [list [on_grid $east_x $site_width] $rob_y] -orientation R0
}

# DESCRIPTOR TABLE
# In the spine, level with the channel between the slices
set table [macros_of fakeram7_256x34]
set table_master [[ord::get_db] findMaster fakeram7_256x34]
set table_width [expr {double([$table_master getWidth]) / $dbu}]
set table_height [expr {double([$table_master getHeight]) / $dbu}]
set table_x [expr {($spine_left + $spine_right) / 2.0 - $table_width / 2.0}]
set table_y [expr {$upper_y - $slice_channel / 2.0 - $table_height / 2.0}]
place_macro -macro_name [lindex $table 0] -location [list [on_grid $table_x $site_width] [on_grid $table_y $row_height]] -orientation R0

# The halos are hard blockages, so that no cell lands in the pin channels.
# The slices get a wider one, because the hub crowds their port edges.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set margin [expr {[[$inst getMaster] getName] eq "svb_slice" ? $slice_halo : $macro_halo}]
  set halo [expr {round($margin * $dbu)}]
  if {[[$inst getMaster] getName] ne "svb_slice"} {
    snap_pins_to_tracks $inst
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  puts [format "MACRO %-40s %-6s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
