set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LOADS
# Every pin that scan_en reaches through plain buffers is a load of the new
# tree. The old buffers and their nets go.
set root_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[string match port_buffer_scan_en* [[$iterm getInst] getName]]} {
    set root_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$root_net eq ""} {
  error "no port buffer on scan_en"
}
set loads {}
set pending [list $root_net]
set old_buffers {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
      lappend old_buffers $inst
    } else {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      lappend loads [list $x $y $iterm]
    }
  }
}
foreach inst $old_buffers {
  $inst setDoNotTouch 0
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && $net ne $root_net} {
    odb::dbNet_destroy $net
  }
}
# Kept port buffers among the loads are released while they are moved.
# They and the new buffers are kept from the repairs at the end.
set kept {}
foreach load $loads {
  set inst [[lindex $load 2] getInst]
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
  [lindex $load 2] disconnect
}

# CLUSTERS
# A group is split across its longer side until it holds at most count
# members and spans at most span microns in each direction.
proc split_group {members count span} {
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= $count && max($width, $height) <= $span * $::dbu} {
    return [list $members]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [split_group [lrange $sorted $half end] $count $span]]
}

# LEVELS
# Leaf buffers sit among their loads. Each level above takes up to eight
# buffers of the level below over a region twice as wide, and from the
# second level up at most scan_enable_trunk_loads, until one buffer at the
# centre of the last group is left. The port buffer, at the pin, drives
# only that one, since its wire to four buffers spread over the top had
# 0.57 ns of slew once routed.
set level 0
set members $loads
set buffers 0
while {1} {
  if {$level == 0} {
    set groups [split_group $members $scan_enable_leaf_loads $scan_enable_leaf_span]
  } else {
    set count [expr {$level == 1 ? 8 : $scan_enable_trunk_loads}]
    set groups [split_group $members $count [expr {$scan_enable_leaf_span * 2 ** $level}]]
  }
  set master [[ord::get_db] findMaster [expr {$level == 0 ? $scan_enable_leaf_buffer : $scan_enable_trunk_buffer}]]
  set next {}
  foreach group $groups {
    set x 0
    set y 0
    foreach member $group {
      set x [expr {$x + [lindex $member 0]}]
      set y [expr {$y + [lindex $member 1]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set name scan_enable_${level}_$buffers
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach member $group {
      [lindex $member 2] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend kept $buffer
    lappend next [list $x $y [$buffer findITerm A]]
    incr buffers
  }
  puts "SCAN ENABLE level $level: [llength $groups] buffers for [llength $members] loads"
  set members $next
  incr level
  if {[llength $groups] == 1} {
    [lindex $members 0 2] connect $root_net
    break
  }
}
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "SCAN ENABLE [llength $loads] loads on $buffers buffers in $level levels, [llength $old_buffers] old buffers removed"
