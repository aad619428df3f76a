source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE) {slow fast}
set block [ord::get_db_block]
estimate_parasitics -placement

# HOLD BUFFERS
# A hold buffer serves the sinks that lie behind it through other buffers.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[sinks_of [$output getNet]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks $bterm
  }
  return $sinks
}

proc source_of {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return logic
    }
    set net [[$driver findITerm A] getNet]
  }
  return logic
}

proc sink_class {sink} {
  if {[string match *dbBTerm* $sink]} {
    return "output port"
  }
  set inst [$sink getInst]
  set master [$inst getMaster]
  set pin [[$sink getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {[$master getName] eq "svb_slice" ? "slice input pin" : "memory input pin"}]
  }
  if {[string match SDF* [$master getName]]} {
    switch $pin {
      SI {return "scan-in pin"}
      SE {return "scan-enable pin"}
      default {return "register data pin"}
    }
  }
  if {[string match DLL* [$master getName]]} {
    return "lockup latch"
  }
  return "other cell"
}

set counts [dict create]
set endpoints [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set output [$inst findITerm Y]
  set sinks [sinks_of [$output getNet]]
  set class "no sink"
  if {[llength $sinks] > 0} {
    set class [sink_class [lindex $sinks 0]]
    if {$class eq "register data pin" && [source_of [[$inst findITerm A] getNet]] eq "port"} {
      set class "register data pin from a port"
    }
  }
  dict incr counts $class
  foreach sink $sinks {
    if {![string match *dbBTerm* $sink]} {
      set pin [[$sink getInst] getName]/[[$sink getMTerm] getName]
      dict set endpoints [string map {\\ {}} $pin] $class
    }
  }
}

# CAUSES
# Each buffer by the launch and capture pair of the worst hold path through
# it at the fast corner, with the mode ports free as the repair sees them:
# a slice pin at either end (skew between the slice's tree and the top's),
# a memory's output (the memories' clock lead), a scan-in pin (scan paths),
# a pin of the level, or a pair of the level's own registers.
foreach port [get_ports -quiet {scan_en test_mode mbist_en}] {
  unset_case_analysis $port
}
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} {
    return [expr {[$master getName] eq "svb_slice" ? "slice" : "memory"}]
  }
  return [expr {[get_name $pin] eq "SI" || [string match */SI [get_full_name $pin]] ? "scan" : "cell"}]
}
set causes [dict create]
set pairs [dict create]
set slice_pairs [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set path_end [lindex [find_timing_paths -through [get_pins $name/A] -path_delay min -corner fast \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    dict incr causes "no timed path"
    continue
  }
  set start ""
  foreach pin [lreverse [[$path_end path] pins]] {
    if {![sta::is_clock $pin]} {
      set start $pin
      break
    }
  }
  set kinds [list [pin_kind $start] [pin_kind [[$path_end vertex] pin]]]
  if {"slice" in $kinds} {
    set cause "slice-to-top skew"
  } elseif {[lindex $kinds 0] eq "memory"} {
    set cause "memories' lead"
  } elseif {"memory" in $kinds} {
    set cause "into a memory"
  } elseif {[lindex $kinds 1] eq "scan"} {
    set cause "scan paths"
  } elseif {"port" in $kinds} {
    set cause "pins of the level"
  } else {
    set cause "other register pairs"
  }
  dict incr causes $cause
  if {$cause eq "slice-to-top skew"} {
    set ends {}
    foreach pin [list $start [[$path_end vertex] pin]] kind $kinds {
      if {$kind eq "slice"} {
        lappend ends "slice [regsub {\[[0-9]+\]$} [get_name $pin] {}]"
      } elseif {$kind eq "port"} {
        lappend ends port
      } else {
        lappend ends [lindex [split [get_full_name $pin] .] 0]
      }
    }
    dict incr slice_pairs [join $ends " -> "]
  }
  if {$cause eq "other register pairs"} {
    set pair "[lindex [split [get_full_name $start] .] 0] -> [lindex [split [get_full_name [[$path_end vertex] pin]] .] 0]"
    dict incr pairs $pair
  }
}
read_constraints

# SLACK WITHOUT THEM
# The buffers come out, and hold is timed at each corner with the mode
# ports held as in functional mode, then free as the repair sees them.
set names {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {[llength $names] > 0} {
  remove_buffers {*}$names
}
estimate_parasitics -placement
set asked [dict create]
set misses [dict create]
foreach mode {func all} {
  if {$mode eq "all"} {
    foreach port [get_ports -quiet {scan_en test_mode mbist_en}] {
      unset_case_analysis $port
    }
  }
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -sort_by_slack \
        -group_path_count 200000 -endpoint_path_count 1 -slack_max $hold_margin] {
      set pin [string map {\\ {}} [get_full_name [[$path_end vertex] pin]]]
      dict incr misses $mode/$corner
      if {[dict exists $endpoints $pin]} {
        dict set asked $pin $mode/$corner 1
      }
    }
  }
}

# REPORT
set channel [open $::env(REPORT) w]
puts $channel [format "%-32s %8s" "endpoint class" buffers]
dict for {class count} $counts {
  puts $channel [format "%-32s %8d" $class $count]
}
puts $channel [format "%-32s %8d" total $total]
puts $channel ""
puts $channel [format "%-32s %8s" "cause" buffers]
dict for {cause count} $causes {
  puts $channel [format "%-32s %8d" $cause $count]
}
puts $channel ""
puts $channel "other register pairs by the units at their ends, the ten largest"
foreach {pair count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $pairs] 0 19] {
  puts $channel [format "  %-60s %6d" $pair $count]
}
puts $channel ""
puts $channel "slice-to-top skew by the slice pin and the unit at the other end, the ten largest"
foreach {pair count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $slice_pairs] 0 19] {
  puts $channel [format "  %-60s %6d" $pair $count]
}
puts $channel ""
dict for {key count} $misses {
  puts $channel [format "endpoints under the margin without the buffers, %-12s %8d" $key $count]
}
puts $channel ""
set by [dict create]
dict for {pin class} $endpoints {
  set key none
  if {[dict exists $asked $pin]} {
    set key [lsort [dict keys [dict get $asked $pin]]]
  }
  dict incr by [list $class $key]
}
puts $channel [format "%-32s %-40s %8s" "endpoint class" "modes/corners under the margin" endpoints]
foreach entry [lsort [dict keys $by]] {
  lassign $entry class key
  puts $channel [format "%-32s %-40s %8d" $class [join $key ","] [dict get $by $entry]]
}
close $channel
