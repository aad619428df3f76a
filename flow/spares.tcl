set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# ROWS
# Each row with the rows directly above it, one of which holds the
# cluster's flops. Macros split rows into segments at the same height.
set rows {}
set row_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict lappend row_at [$box yMin] [lindex $rows end]
}
set rows [lsort -integer -index 2 $rows]

proc rows_above {entry} {
  global row_at
  set top [lindex $entry 4]
  if {[dict exists $row_at $top]} {
    return [dict get $row_at $top]
  }
  return {}
}

# OCCUPIED SPANS
# Spans taken by taps, macros and hard blockages. Clusters go only into free
# spans, so that no later stage has to move anything for them.
set taken [dict create]
proc take {x0 y0 x1 y1} {
  global rows taken
  foreach entry $rows {
    lassign $entry row rx0 ry0 rx1 ry1
    if {$x0 < $rx1 && $rx0 < $x1 && $y0 < $ry1 && $ry0 < $y1} {
      dict lappend taken $row [list $x0 $x1]
    }
  }
}

foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc free_spans {entry margin} {
  global taken
  lassign $entry row rx0 ry0 rx1 ry1
  set spans {}
  if {[dict exists $taken $row]} {
    set spans [lsort -integer -index 0 [dict get $taken $row]]
  }
  set free {}
  set left $rx0
  foreach span $spans {
    lassign $span s0 s1
    if {$s0 - $margin > $left} {
      lappend free [list $left [expr {$s0 - $margin}]]
    }
    set left [expr {max($left, $s1 + $margin)}]
  }
  if {$rx1 > $left} {
    lappend free [list $left $rx1]
  }
  return $free
}

proc common_spans {first second} {
  set common {}
  foreach a $first {
    foreach b $second {
      set left [expr {max([lindex $a 0], [lindex $b 0])}]
      set right [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$right > $left} {
        lappend common [list $left $right]
      }
    }
  }
  return $common
}

# CLUSTER SIZE
# The logic cells stand in one row and the flops in the row above, so that
# a cluster fits the 4 um columns between macro halos.
set layout {}
set cluster_width 0
foreach group $spare_recipe_rows {
  set width 0
  set placed {}
  foreach {role cell} $group {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      error "spare cell $cell not found"
    }
    lappend placed $role $master
    incr width [$master getWidth]
  }
  lappend layout $placed
  set cluster_width [expr {max($cluster_width, $width)}]
}

# CLUSTER SITES
# The free place nearest to a point, within a reach in x and in y
proc nearest_site {gx gy reach} {
  global rows cluster_width spare_keepout
  set best ""
  set margin [dbu $spare_keepout]
  foreach entry $rows {
    lassign $entry row rx0 ry0 rx1 ry1
    set dy [expr {abs($ry1 - $gy)}]
    if {$dy > $reach} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set start [expr {$gx - $cluster_width / 2}]
    foreach above [rows_above $entry] {
    foreach span [common_spans [free_spans $entry $margin] [free_spans $above $margin]] {
      lassign $span left right
      set low [expr {$rx0 + (($left - $rx0 + $site_width - 1) / $site_width) * $site_width}]
      set high [expr {$rx0 + (($right - $cluster_width - $rx0) / $site_width) * $site_width}]
      if {$high < $low} {
        continue
      }
      set x [expr {min(max($start, $low), $high)}]
      set x [expr {$rx0 + (($x - $rx0 + $site_width / 2) / $site_width) * $site_width}]
      set x [expr {min(max($x, $low), $high)}]
      set distance [expr {$dy + abs($x - $start)}]
      if {abs($x - $start) <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $entry $above $x]
      }
    }
    }
  }
  return $best
}

# A cluster's place is its left edge and the boundary between its two rows.
set sites {}
proc add_site {best} {
  global sites cluster_width
  lassign $best distance entry above x
  lappend sites [list $entry $above $x]
  take $x [lindex $entry 2] [expr {$x + $cluster_width}] [lindex $above 4]
}

proc covered {px py reach} {
  global sites cluster_width
  foreach site $sites {
    lassign $site entry above x
    if {abs($px - $x - $cluster_width / 2) + abs($py - [lindex $entry 4]) <= $reach} {
      return 1
    }
  }
  return 0
}

# A grid of the spare pitch over the core comes first. Each grid point takes
# the free place nearest to it within half a pitch. Points over macros and
# halos find none and are dropped.
set pitch [dbu $spare_pitch]
for {set gy [expr {[$core yMin] + $pitch / 2}]} {$gy < [$core yMax]} {incr gy $pitch} {
  for {set gx [expr {[$core xMin] + $pitch / 2}]} {$gx < [$core xMax]} {incr gx $pitch} {
    set best [nearest_site $gx $gy [expr {$pitch / 2}]]
    if {$best ne ""} {
      add_site $best
    }
  }
}

# Rows in the gaps between macros can lie over a pitch from every grid
# cluster. Points along the free spans, 5 um apart on every tenth row, get
# a cluster of their own where one within a pitch can cover them.
set step [dbu 5.0]
set uncovered 0
set count 0
foreach entry $rows {
  if {[incr count] % 10} {
    continue
  }
  lassign $entry row rx0 ry0 rx1 ry1
  foreach span [free_spans $entry 0] {
    lassign $span left right
    for {set px $left} {$px <= $right} {incr px $step} {
      if {[covered $px $ry0 $pitch]} {
        continue
      }
      set best [nearest_site $px $ry0 $pitch]
      if {$best ne "" && [lindex $best 0] <= $pitch} {
        add_site $best
      } else {
        incr uncovered
      }
    }
  }
}

# CLUSTERS
# Every input is tied low by the cluster's own tie cell, the flops' clocks
# too, and no output is connected. The tie-high cell stands by for an ECO
# that needs a constant one.
set sites [lsort -integer -index {0 2} [lsort -integer -index 2 $sites]]
set index 0
foreach site $sites {
  lassign $site entry above left
  set prefix [format "eco_spare_%02d" $index]
  set low [odb::dbNet_create $block ${prefix}_low]
  foreach group $layout row_entry [list $entry $above] {
    set row [lindex $row_entry 0]
    set x $left
    set y [lindex $row_entry 2]
    foreach {role master} $group {
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && ([$mterm getIoType] eq "INPUT" || $role eq "tielo")} {
          $iterm connect $low
        }
      }
      $inst setDoNotTouch 1
      incr x [$master getWidth]
    }
  }
  $low setDoNotTouch 1
  puts [format "SPARE %s at %.3f %.3f" $prefix [expr {double($left) / $dbu}] [expr {double([lindex $entry 2]) / $dbu}]]

  # A ring of blockage one row high above and below the cluster and a margin
  # wide at each side keeps logic from crowding its pins and tracks. The
  # cells themselves may not lie under a blockage.
  if {$spare_keepout > 0} {
    set margin [dbu $spare_keepout]
    set bottom [lindex $entry 2]
    set top [lindex $above 4]
    set height [expr {[lindex $entry 4] - $bottom}]
    set right [expr {$left + $cluster_width}]
    foreach box [list \
        [list [expr {$left - $margin}] [expr {$bottom - $height}] [expr {$right + $margin}] $bottom] \
        [list [expr {$left - $margin}] $top [expr {$right + $margin}] [expr {$top + $height}]] \
        [list [expr {$left - $margin}] $bottom $left $top] \
        [list $right $bottom [expr {$right + $margin}] $top]] {
      odb::dbBlockage_create $block {*}$box
    }
  }
  incr index
}
puts "SPARE $index clusters at a pitch of $spare_pitch um, $uncovered points of free rows beyond a pitch of any"
if {$index != $spare_clusters} {
  error "$index spare clusters placed, $spare_clusters planned"
}
