source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage 10_eco {slow fast}
read_spef $build/10_eco.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(ECO_STAGE)
source [file join [file dirname [file normalize [info script]]] change_list.tcl]
set report [open $build/${stage}_feasibility.rpt w]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  return [expr {(abs($x0 - $x1) + abs($y0 - $y1)) / double($::dbu)}]
}

# NETS AFTER THE LIST
# The edits are played on a copy of each named net's pins, so that the
# wire can be estimated before the database is touched.
set pins [dict create]
proc net_pins {name} {
  if {![dict exists $::pins $name]} {
    set net [$::block findNet $name]
    set list {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        lappend list [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
    dict set ::pins $name $list
  }
  return [dict get $::pins $name]
}

set touched_design {}
set used_spares {}
foreach change $changes {
  lassign $change line verb name pin net_name
  switch $verb {
    net {
      dict set pins $name {}
    }
    disconnect {
      set iterm [find_iterm $name $pin $line]
      set old [[$iterm getNet] getName]
      set inst_name [[$iterm getInst] getName]
      dict set pins $old [lsearch -all -inline -not -exact [net_pins $old] [list $inst_name $pin]]
    }
    connect {
      set inst [find_inst $name $line]
      net_pins $net_name
      dict lappend pins $net_name [list [$inst getName] $pin]
      if {[is_spare $inst]} {
        lappend used_spares $inst
      } else {
        lappend touched_design $inst
      }
    }
  }
}
set used_spares [lsort -unique $used_spares]
set touched_design [lsort -unique $touched_design]

# CELLS NEEDED AGAINST SPARES IN REACH
# A spare is in reach when it lies within the spare reach of a design cell
# that the list rewires.
set needed [dict create]
foreach inst $used_spares {
  dict incr needed [[$inst getMaster] getName]
}
set available [dict create]
foreach inst [$block getInsts] {
  if {![is_spare $inst] || [string match *_tielo [$inst getName]]} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set unused 0
    }
  }
  if {!$unused} {
    continue
  }
  foreach design $touched_design {
    if {[distance [centre $inst] [centre $design]] <= $spare_reach} {
      dict incr available [[$inst getMaster] getName]
      break
    }
  }
}
puts $report "Design cells rewired: [llength $touched_design]"
puts $report "Spare cells by type, needed against free within $spare_reach um of a rewired design cell:"
set short 0
foreach master [lsort [dict keys [dict merge $needed $available]]] {
  set need [expr {[dict exists $needed $master] ? [dict get $needed $master] : 0}]
  set have [expr {[dict exists $available $master] ? [dict get $available $master] : 0}]
  puts $report [format "  %-24s %3d needed %3d in reach" $master $need $have]
  if {$need > $have} {
    incr short
  }
}
foreach inst $used_spares {
  set nearest ""
  foreach design $touched_design {
    set length [distance [centre $inst] [centre $design]]
    if {$nearest eq "" || $length < $nearest} {
      set nearest $length
    }
  }
  puts $report [format "  %-24s %s, %.1f um from the nearest rewired design cell" [$inst getName] \
    [[$inst getMaster] getName] $nearest]
  if {$nearest > $spare_reach} {
    puts $report "  [$inst getName] is beyond the reach"
    incr short
  }
}

# WIRE ESTIMATE
# Half the perimeter of each changed net's pins, before and after the list.
proc half_perimeter {entries} {
  set xs {}
  set ys {}
  foreach entry $entries {
    lassign [centre [$::block findInst [lindex $entry 0]]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

set added 0.0
foreach name [lsort [dict keys $pins]] {
  set net [$block findNet $name]
  set before 0.0
  if {$net ne "NULL"} {
    set before [half_perimeter [lmap iterm [$net getITerms] {list [[$iterm getInst] getName]}]]
  }
  set after [half_perimeter [dict get $pins $name]]
  set added [expr {$added + $after - $before}]
  puts $report [format "  wire %-32s %2d pins, %.1f um, %+.1f um" $name [llength [dict get $pins $name]] $after \
    [expr {$after - $before}]]
}
puts $report [format "Estimated wire added: %.1f um" $added]
close $report

# SLACK BEFORE
report_followed $build/${stage}_feasibility_paths.rpt

if {$short > 0} {
  error "$short spare cell types are short, or spares lie beyond $spare_reach um"
}
