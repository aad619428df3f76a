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
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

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

set buffer_master [[ord::get_db] findMaster $clock_buffers]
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
# slack to pay for that. Its buffer's feed climbs the tree until the
# memory's clock arrives the lead ahead of the earliest of them at the fast
# corner, or the tree's root is reached.
proc min_arrival {pins} {
  set least ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival ne "" && ($least eq "" || $arrival < $least)} {
      set least $arrival
    }
  }
  return $least
}

set ::clock_tree_built 1
read_constraints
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
  estimate_parasitics -placement
  set launchers [get_fanin -to $data_pins -startpoints_only -flat]
  set launch [min_arrival [lmap pin $launchers {expr {[get_property $pin is_register_clock] ? $pin : [continue]}}]]
  if {$launch eq ""} {
    continue
  }
  set climbs 0
  while {[min_arrival $clock_pins] > $launch - $memory_clock_lead} {
    set feed [[$buffer findITerm A] getNet]
    set driver [driver_of $feed]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    incr climbs
  }
  puts [format "CLOCK %s clocked at %.1f ps, its earliest launching register at %.1f ps, %d levels up" \
    $memory_name [min_arrival $clock_pins] $launch $climbs]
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
