# STANDARD CELL AREA
# Flops are counted at the size of their scan twins, which replace them
# right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  # Every macro stands at the north or south core edge, so its halo
  # covers three sides.
  if {[$master isBlock]} {
    set width [expr {double([$master getWidth]) / $dbu + 2 * $macro_halo}]
    set height [expr {double([$master getHeight]) / $dbu + $macro_halo}]
    set macro_area [expr {$macro_area + $width * $height}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [[ord::get_db] findMaster $twin]
    set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# CORE
# Taps take about one percent of the rows at a 25 um pitch.
set tap_share 0.01
set core_area [expr {$cell_area * (1.0 + $tap_share) / $core_utilization + $macro_area}]
set core_width [expr {sqrt($core_area / $core_aspect)}]
# Two banks and their halos, one above the other, set the least height.
set least_height [expr {2 * 42.0 + 2 * $macro_halo}]
if {$core_width * $core_aspect < $least_height} {
  set core_width [expr {$core_area / $least_height}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
# A grade may keep the core of another, so that the top keeps its outline.
if {[info exists core_size]} {
  lassign $core_size core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "OUTLINE cell area %.1f um2, macros with halos %.1f um2" $cell_area $macro_area]
