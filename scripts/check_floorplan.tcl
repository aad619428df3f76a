source $::env(FLOW_DIR)/load.tcl
read_libraries
read_db $build/$::env(STAGE).odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

# USED SPARES
# A revision's layout may use spare cells. With SPARES_USED set, a spare
# whose output drives a net counts as logic, and the spare checks judge the
# others.
set used_spares {}
if {[info exists ::env(SPARES_USED)]} {
  foreach inst [$block getInsts] {
    if {![is_spare $inst] || [string match *_tielo [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend used_spares [$inst getName]
        break
      }
    }
  }
}

proc idle_spare {inst} {
  return [expr {[is_spare $inst] && [lsearch -exact $::used_spares [$inst getName]] < 0}]
}
set utilization_tolerance 0.03
set slvt_limit 0.28
set aspect_tolerance 0.02
set channel_limit 12.0

# A bad target, to see the checks fail.
if {[info exists ::env(TIGHT_TARGETS)]} {
  set slvt_limit 0.01
  set aspect_tolerance 0.0
  set channel_limit 5.0
}

# TARGETS BY LEVEL
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  set distances [list \
    left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]]
  set side ""
  set nearest ""
  foreach {name distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set side $name
      set nearest $distance
    }
  }
  return $side
}

proc wanted_side {port} {
  if {$::design eq "svb_slice"} {
    return right
  }
  if {[regexp {^(in|vw|pl)_} $port]} {
    return bottom
  }
  return top
}

# The descriptor table stands in the spine, where every side faces logic.
proc facing_exception {inst} {
  return [expr {[[$inst getMaster] getName] eq "fakeram7_256x34"}]
}

proc check_pin_order {} {
  if {$::design ne "svb_top"} {
    return
  }
  set channel [open $::env(PINS_FILE)]
  set previous ""
  set disorder 0
  set count 0
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set bterm [[ord::get_db_block] findBTerm [string trim $line]]
    if {$bterm eq "NULL"} {
      incr disorder
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$previous ne "" && $x <= $previous} {
      incr disorder
    }
    set previous $x
    incr count
  }
  close $channel
  result [expr {$disorder == 0}] "$count host pins west to east in the order of the pin file ($disorder out of order)"
}

proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlap {a b} {
  set width [expr {min([$a xMax], [lindex $b 2]) - max([$a xMin], [lindex $b 0])}]
  set height [expr {min([$a yMax], [lindex $b 3]) - max([$a yMin], [lindex $b 1])}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# UTILIZATION
# Standard cells and taps over the core less the macros and their halos.
set cell_area 0.0
set spare_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[idle_spare $inst]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach keepout $keepouts {
  set free_area [expr {$free_area - [overlap $core $keepout]}]
}
# Halos of abutting macros overlap and are counted once.
for {set first 0} {$first < [llength $keepouts]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $keepouts]} {incr second} {
    lassign [lindex $keepouts $first] x0 y0 x1 y1
    lassign [lindex $keepouts $second] u0 v0 u1 v1
    set shared [list [expr {max($x0, $u0)}] [expr {max($y0, $v0)}] [expr {min($x1, $u1)}] [expr {min($y1, $v1)}]]
    if {[lindex $shared 0] < [lindex $shared 2] && [lindex $shared 1] < [lindex $shared 3]} {
      set free_area [expr {$free_area + [overlap $core $shared]}]
    }
  }
}
puts [format "INFO spare cells %.1f um2, utilization without them %.3f" [expr {$spare_area / $dbu / $dbu}] \
  [expr {($cell_area - $spare_area) / $free_area}]]
# The target holds at the first placement. Later stages add the tree and
# repair, and print the figure only.
if {[info exists core_utilization] && $::env(STAGE) ne "4_gplace"} {
  puts [format "INFO utilization %.3f at %s" [expr {$cell_area / $free_area}] $::env(STAGE)]
} elseif {[info exists core_utilization]} {
  set utilization [expr {$cell_area / $free_area}]
  result [expr {abs($utilization - $core_utilization) <= $utilization_tolerance}] \
    [format "utilization %.3f, target %.2f within %.2f" $utilization $core_utilization $utilization_tolerance]
}

# SLVT SHARE
# Over placed instances: standard cells and macros without taps, fill and decap.
set placed 0
set fast_vt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [idle_spare $inst]} {
    continue
  }
  incr placed
  if {[string match *_SL $master]} {
    incr fast_vt
  }
}
set share [expr {double($fast_vt) / $placed}]
result [expr {$share <= $slvt_limit}] [format "SLVT %.1f%% of %d placed instances, at most %.0f%%" \
  [expr {100 * $share}] $placed [expr {100 * $slvt_limit}]]

# OUTLINE AND CHANNELS
# The top's long edge is south, and the two slices of a side stand one
# channel apart. The spine between the sides is the hub, not a channel.
if {$design eq "svb_top"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  result [expr {abs($aspect - $core_aspect) <= $aspect_tolerance * $core_aspect}] \
    [format "die %.3f by %.3f um, aspect %.3f, target %.2f" [microns [$die dx]] [microns [$die dy]] $aspect $core_aspect]
  set slices [lsearch -all -inline -glob [lmap inst $macros {list [$inst getName] [$inst getBBox]}] {u_slice*}]
  set channels 0
  foreach first $slices {
    foreach second $slices {
      lassign $first first_name first_box
      lassign $second second_name second_box
      if {[$first_box yMax] > [$second_box yMin] || [$first_box xMax] <= [$second_box xMin] \
          || [$second_box xMax] <= [$first_box xMin]} {
        continue
      }
      set gap [microns [expr {[$second_box yMin] - [$first_box yMax]}]]
      result [expr {$gap <= $channel_limit}] [format "channel %s to %s %.2f um, at most %.0f um" \
        $first_name $second_name $gap $channel_limit]
      incr channels
    }
  }
  result [expr {$channels == 2}] "$channels slice channels found, 2 expected"
}

# KEEP-OUTS
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  foreach keepout $keepouts {
    if {[overlap [$inst getBBox] $keepout] > 0} {
      if {$intruders < 5} {
        puts "  [$inst getName] [[$inst getMaster] getName] in a halo"
      }
      incr intruders
      break
    }
  }
}
result [expr {$intruders == 0}] "no standard cell inside a macro halo of $macro_halo um ($intruders found)"

# MACRO ORIENTATION
# The signal pins of every macro face the core's middle.
set core_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach inst $macros {
  set box [$inst getBBox]
  set pin_x 0.0
  set pin_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  set pin_x [expr {$pin_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set pin_y [expr {$pin_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  set toward_x [expr {$core_x - ([$box xMin] + [$box xMax]) / 2.0}]
  set toward_y [expr {$core_y - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($pin_x) > abs($pin_y)} {
    set facing [expr {$pin_x * $toward_x > 0 || [facing_exception $inst]}]
  } else {
    set facing [expr {$pin_y * $toward_y > 0 || [facing_exception $inst]}]
  }
  result $facing "macro [$inst getName] [$inst getOrient] has its pins toward the logic"
}

# PIN SIDES
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [pin_side $bterm]
  set wanted [wanted_side [$bterm getName]]
  if {$wanted ne "" && $side ne $wanted} {
    lappend misplaced "[$bterm getName] on $side, wanted $wanted"
  }
}
result [expr {[llength $misplaced] == 0}] "port sides ([llength $misplaced] misplaced)"
foreach entry [lrange $misplaced 0 9] {
  puts "  $entry"
}
check_pin_order

# ROUTING LAYERS
set top_layer [lindex [split $signal_layers -] 1]
result [expr {$top_layer eq $route_top_layer}] "signal routing ends on $top_layer, target $route_top_layer"
set high_shapes 0
set top_level [[[ord::get_db] getTech] findLayer $route_top_supply_layer]
set top_level [$top_level getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
result [expr {$high_shapes == 0}] "no supply shape above $route_top_supply_layer ($high_shapes found)"

# SPARE CELLS
# Clusters of the fixed recipe, fixed in place, every input on the
# cluster's own tie-low net, no output used, and every logic cell within an
# ECO wire's reach of a cluster.
set clusters [dict create]
foreach inst $cells {
  if {[regexp {^(eco_spare_[0-9]+)_(.+)$} [$inst getName] -> cluster role]} {
    dict set clusters $cluster $role $inst
  }
}
result [expr {[dict size $clusters] == $spare_clusters}] \
  "[dict size $clusters] spare clusters, $spare_clusters planned"

set wrong_recipe {}
set loose {}
set floating {}
set used {}
set centres {}
set whole_centres {}
dict for {cluster members} $clusters {
  set roles [lsort [dict keys $members]]
  set planned [lsort [dict keys $spare_recipe]]
  if {$roles ne $planned} {
    lappend wrong_recipe "$cluster has [llength $roles] of [llength $planned] roles"
    continue
  }
  set low ""
  if {[dict exists $members tielo]} {
    set low [[[dict get $members tielo] findITerm L] getNet]
  }
  set left ""
  set right ""
  set bottom ""
  dict for {role inst} $members {
    set master [[$inst getMaster] getName]
    if {$master ne "[dict get $spare_recipe $role]_ASAP7_75t_L"} {
      lappend wrong_recipe "[$inst getName] is $master"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend loose "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {![idle_spare $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
          lappend floating "[$inst getName]/[[$iterm getMTerm] getName] of a used spare"
        }
      }
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || ![idle_spare $inst]} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL" || $net ne $low} {
          lappend floating "[$inst getName]/[$mterm getName]"
        }
      } elseif {$role ne "tielo" && $net ne "NULL"} {
        lappend used "[$inst getName]/[$mterm getName] on [$net getName]"
      }
    }
    set box [$inst getBBox]
    set left [expr {$left eq "" ? [$box xMin] : min($left, [$box xMin])}]
    set right [expr {$right eq "" ? [$box xMax] : max($right, [$box xMax])}]
    set bottom [$box yMin]
  }
  if {$low eq "NULL" || $low eq ""} {
    lappend floating "$cluster has no tie-low net"
  } else {
    foreach iterm [$low getITerms] {
      if {![is_spare [$iterm getInst]]} {
        lappend used "[[$iterm getInst] getName] on [$low getName]"
      }
    }
  }
  lappend centres [list [expr {($left + $right) / 2}] $bottom]
  set touched 0
  dict for {role inst} $members {
    if {![idle_spare $inst]} {
      incr touched
    }
  }
  if {$touched == 0} {
    lappend whole_centres [list [expr {($left + $right) / 2}] $bottom]
  }
}
foreach {label entries} [list "recipe" $wrong_recipe "fixed" $loose "inputs tied low" $floating "outputs open" $used] {
  result [expr {[llength $entries] == 0}] "spare cells: $label ([llength $entries] faults)"
  foreach entry [lrange $entries 0 4] {
    puts "  $entry"
  }
}

proc spare_reach {cells centres} {
  set reach [expr {round($::spare_reach * $::dbu)}]
  set far 0
  set farthest 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[idle_spare $inst] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest ""
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq "" || $nearest > $reach} {
      incr far
    }
    if {$nearest ne "" && $nearest > $farthest} {
      set farthest $nearest
    }
  }
  return [list $far $farthest]
}

lassign [spare_reach $cells $centres] far farthest
result [expr {$far == 0}] [format "every logic cell within %.0f um of a spare cluster (%d beyond, farthest %.1f um)" \
  $spare_reach $far [microns $farthest]]
if {[llength $used_spares] > 0} {
  lassign [spare_reach $cells $whole_centres] far farthest
  puts [format "INFO %d spare cells used as logic, %d of %d clusters untouched" [llength $used_spares] \
    [llength $whole_centres] [llength $centres]]
  puts [format "INFO untouched clusters: %d logic cells beyond %.0f um, farthest %.1f um" $far $spare_reach \
    [microns $farthest]]
  foreach name [lsort $used_spares] {
    puts "  used $name"
  }
}

# SCAN CHAINS
# Each chain is traced from its scan input through the flops' scan pins,
# lockup latches and the buffers that repair has put on the way. Repair
# also uses the clock inverters (CKINVDC) as strong data inverters.
proc buffer_like {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|INV|CKINV|HB)} $master]
}

proc chain_nets {net} {
  set nets [list $net]
  set index 0
  while {$index < [llength $nets]} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [buffer_like $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    incr index
  }
  return $nets
}

proc chain_loads {net} {
  set loads {}
  foreach reached [chain_nets $net] {
    foreach iterm [$reached getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc chain_ports {net} {
  set ports {}
  foreach reached [chain_nets $net] {
    lappend ports {*}[$reached getBTerms]
  }
  return $ports
}

set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port_index [expr {$scan_first_chain + $chain}]
  set net [[$block findBTerm "$scan_in_port\[$port_index\]"] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= 100000} {
    set next "NULL"
    foreach iterm [chain_loads $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        incr length
        set next [[$inst findITerm QN] getNet]
      } else {
        set next [[$inst findITerm Q] getNet]
      }
    }
    foreach bterm [chain_ports $net] {
      if {[$bterm getName] eq "$scan_out_port\[$port_index\]"} {
        set ended 1
      }
    }
    if {$ended} {
      break
    }
    set net $next
  }
  result $ended "chain $port_index runs from $scan_in_port to $scan_out_port with $length flops"
  lappend lengths $length
  incr chained $length
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![idle_spare $inst]} {
    incr scan_flops
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result [expr {[llength $lengths] == $scan_chains}] "$scan_chains chains"
result [expr {$longest - $shortest <= 1}] "chains balanced, $shortest to $longest flops"
result [expr {$chained == $scan_flops}] "every scan flop on a chain ($chained of $scan_flops)"

# CLOCK GATES IN SHIFT
# Every clock gate opens on scan_en, through its buffer tree.
set enable_nets [chain_nets [[$block findBTerm scan_en] getNet]]
set closed 0
set gates 0
foreach inst $cells {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
    if {[lsearch -exact $enable_nets [[$inst findITerm SE] getNet]] < 0} {
      incr closed
    }
  }
}
result [expr {$closed == 0}] "every clock gate's test enable on scan_en ($closed of $gates not)"

if {$failures > 0} {
  puts "FAIL $failures checks"
  exit 1
}
puts "PASS all checks"
