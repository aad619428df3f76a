source $::env(FLOW_DIR)/load.tcl
load_stage 5_place {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# MEMORY CLOCK PINS
# The tree builder would give the memories a tree of their own, which
# arrives well before the registers' and costs hold buffers on every memory
# input. They come off the clock here and go onto the register tree below.
set memory_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $tree_blocks} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend memory_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "CLOCK [llength $memory_pins] memory clock pins taken off the tree"

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_buffer $clock_leaf_buffer -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# MEMORIES ON THE REGISTER TREE
# Each memory gets a buffer of its own at its clock pins, fed from the
# branch above the nearest register leaf.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set leaves_of [dict create]
set pins_of [dict create]
foreach entry $memory_pins {
  lassign $entry iterm root_name
  dict lappend pins_of [list [[$iterm getInst] getName] $root_name] $iterm
}
set index 0
set memory_buffers {}
dict for {key iterms} $pins_of {
  lassign $key name root_name
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [leaf_nets [$block findNet $root_name]]
  }
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  foreach net [dict get $leaves_of $root_name] {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf on $root_name for $name"
  }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_memory_$index"]
  set net [odb::dbNet_create $block "clknet_memory_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "CLOCK %s on clkbuf_memory_%d, fed beside %s" $name $index [$best getName]]
  lappend memory_buffers [list $buffer [$block findInst $name]]
  incr index
}
detailed_placement

# SCAN ENABLE TREE
# Built here, since the tree builder moves the clock gates, whose test
# enables are loads of it.
source $::env(FLOW_DIR)/scan_enable_tree.tcl
detailed_placement

# MEMORY CLOCK LEAD
# A memory needs about 50 ps of hold at its inputs, so it is clocked ahead
# of the registers that launch its inputs, whose paths into it have setup
# slack to pay for that. A tap buffer feeds the memory's buffer, and climbs
# the tree a level at a time until the memory's clock arrives the lead
# ahead of the earliest of them at the fast corner. The tap stands beside
# the driver of the net that it climbs to, so that the trunk sees one input
# pin and not the long wire to the memory, which would slow every register
# below it; the memory's own buffer stays at the memory, so that the long
# wire ends in one input pin and not in the memory's clock pins. The
# launching registers are timed again after each climb. A climb that takes
# the lead at the slow corner over its limit is undone, since a level is 20
# to 30 ps at the fast corner and about twice that at the slow one.
proc arrival {pins kind} {
  set extreme ""
  foreach pin $pins {
    set value [get_property $pin arrival_${kind}_rise]
    if {$value eq ""} {
      continue
    }
    if {$extreme eq "" || $value < $extreme} {
      set extreme $value
    }
  }
  return $extreme
}

# The lead at the fast corner from early arrivals, and at the slow corner
# from late ones.
proc memory_leads {clock_pins launchers} {
  estimate_parasitics -placement
  set fast [expr {[arrival $launchers min] - [arrival $clock_pins min]}]
  set slow [expr {[arrival $launchers max] - [arrival $clock_pins max]}]
  return [list $fast $slow]
}

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
foreach entry $memory_buffers {
  lassign $entry buffer memory
  set memory_name [string map {\\ {}} [$memory getName]]
  set clock_pins {}
  set data_pins {}
  foreach iterm [$memory getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins $memory_name/[[$iterm getMTerm] getName]]
    if {[$iterm getNet] eq [[$buffer findITerm Y] getNet]} {
      lappend clock_pins $pin
    } else {
      lappend data_pins $pin
    }
  }
  set launchers [lmap pin [get_fanin -to $data_pins -startpoints_only -flat] \
    {expr {[get_property $pin is_register_clock] ? $pin : [continue]}}]
  if {$launchers eq ""} {
    continue
  }
  set tap [odb::dbInst_create $block $buffer_master "[$buffer getName]_tap"]
  set tap_net [odb::dbNet_create $block "[[[$buffer findITerm Y] getNet] getName]_tap"]
  $tap_net setSigType CLOCK
  set feed [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $tap_net
  [$tap findITerm A] connect $feed
  [$tap findITerm Y] connect $tap_net
  set driver [driver_of $feed]
  $tap setLocation {*}[$driver getLocation]
  $tap setPlacementStatus PLACED
  set climbs 0
  lassign [memory_leads $clock_pins $launchers] fast_lead slow_lead
  while {$fast_lead < $memory_clock_lead} {
    set feed [[$tap findITerm A] getNet]
    set driver [driver_of $feed]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set location [$tap getLocation]
    set above [[$driver findITerm A] getNet]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $above
    set above_driver [driver_of $above]
    if {$above_driver ne ""} {
      $tap setLocation {*}[$above_driver getLocation]
    }
    lassign [memory_leads $clock_pins $launchers] next_fast next_slow
    if {$next_slow > $memory_clock_lead_limit} {
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $feed
      $tap setLocation {*}$location
      lassign [memory_leads $clock_pins $launchers] fast_lead slow_lead
      puts [format "CLOCK %s stays below %s, since the climb would lead by %.1f ps at the slow corner" \
        $memory_name [$driver getName] $next_slow]
      break
    }
    set fast_lead $next_fast
    set slow_lead $next_slow
    incr climbs
  }
  puts [format "CLOCK %s leads its earliest launching register by %.1f ps at the fast corner and %.1f ps at the slow one, %d levels up" \
    $memory_name $fast_lead $slow_lead $climbs]
}
detailed_placement

# Each climb adds an input pin to a trunk that other memories' clocks may
# pass through, so every lead is given again once all are done.
foreach entry $memory_buffers {
  lassign $entry buffer memory
  set memory_name [string map {\\ {}} [$memory getName]]
  set clock_pins [get_pins -of_objects [get_nets [[[$buffer findITerm Y] getNet] getName]] -filter "direction == input"]
  set data_pins {}
  foreach pin [get_pins -of_objects [get_cells $memory_name] -filter "direction == input"] {
    if {[lsearch -exact $clock_pins $pin] < 0} {
      lappend data_pins $pin
    }
  }
  set launchers [lmap pin [get_fanin -to $data_pins -startpoints_only -flat] \
    {expr {[get_property $pin is_register_clock] ? $pin : [continue]}}]
  if {$launchers eq ""} {
    continue
  }
  lassign [memory_leads $clock_pins $launchers] fast_lead slow_lead
  puts [format "CLOCK %s placed, leading by %.1f ps at the fast corner and %.1f ps at the slow one" \
    $memory_name $fast_lead $slow_lead]
}

# SLICE CLOCK LAG
# The tree places the slices' clock pins anywhere inside its skew limit,
# and their view outputs into the reorder buffer have little logic, so each
# slice's pin gets a short chain of leaf buffers that clocks it later.
if {[info exists slice_clock_lag]} {
  set lag_master [[ord::get_db] findMaster $clock_leaf_buffer]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tree_blocks} {
      continue
    }
    set iterm [$inst findITerm clk_core]
    lassign [$iterm getAvgXY] found x y
    for {set step 0} {$step < $slice_clock_lag} {incr step} {
      set buffer [odb::dbInst_create $block $lag_master "clkbuf_lag_[$inst getName]_$step"]
      set net [odb::dbNet_create $block "clknet_lag_[$inst getName]_$step"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$iterm getNet]
      [$buffer findITerm Y] connect $net
      $iterm disconnect
      $iterm connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
  detailed_placement
}

# TIMING BEHIND THE TREE
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew > $build/6_cts_skew.rpt
report_clock_latency -include_internal_latency >> $build/6_cts_skew.rpt

# REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew >> $build/6_cts_skew.rpt
report_corner_slacks $build/6_cts_timing.rpt
report_worst_paths $build/6_cts_paths.rpt 30

save_stage 6_cts
