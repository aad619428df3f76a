# SLICE SIZE
set slice_master [[ord::get_db] findMaster svb_slice]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# CORE
# Two slices and the spine across, and the aspect sets the height. The
# south band takes what the two slices and their channel leave.
set core_width [expr {2 * $slice_width + $spine_width}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set band_height [expr {max($band_least, $core_width / $core_aspect - 2 * $slice_height - $slice_channel)}]
set core_height [expr {$band_height + 2 * $slice_height + $slice_channel}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set band_height [expr {$core_height - 2 * $slice_height - $slice_channel}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "OUTLINE slice %.3f x %.3f um, south band %.3f um, spine %.3f um" \
  $slice_width $slice_height $band_height $spine_width]
