source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE) {slow fast}
read_spef $::build/$::env(STAGE).spef
set block [ord::get_db_block]

# TREE LEVELS
# A level counts the clock buffers and gates between the root and the
# net's driver.
proc is_tree_cell {inst} {
  return [expr {[string match clkbuf* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]}]
}

proc clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc level_of {inst} {
  set level 0
  while {$level < 50} {
    set net [[clock_input $inst] getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![is_tree_cell $driver]} {
      return $level
    }
    set inst $driver
    incr level
  }
  return $level
}

set rows [dict create]
foreach inst [$block getInsts] {
  if {![is_tree_cell $inst]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set registers 0
  set macros 0
  set buffers 0
  set worst_slew 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[$master isBlock]} {
      incr macros
    } elseif {[is_tree_cell $load]} {
      incr buffers
    } else {
      incr registers
    }
    set pin [get_pins [string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
  set kind [expr {$registers > 0 ? "leaf" : ($macros > 0 ? "memory" : "trunk")}]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set kind gate
  }
  set key [list $kind [level_of $inst] [[$inst getMaster] getName]]
  dict lappend rows $key [list [expr {$registers + $macros + $buffers}] $length $worst_slew]
}

# REPORT
set channel [open $::env(REPORT) w]
puts $channel [format "%-7s %5s %-22s %5s %9s %9s %9s %9s %9s" kind level cell count "loads" "most" "wire um" "longest" "slew ps"]
foreach key [lsort -index 1 -integer [dict keys $rows]] {
  set entries [dict get $rows $key]
  set count [llength $entries]
  set loads 0
  set most_loads 0
  set wire 0.0
  set longest 0.0
  set slew 0.0
  foreach entry $entries {
    lassign $entry entry_loads entry_wire entry_slew
    incr loads $entry_loads
    set most_loads [expr {max($most_loads, $entry_loads)}]
    set wire [expr {$wire + $entry_wire}]
    set longest [expr {max($longest, $entry_wire)}]
    set slew [expr {max($slew, $entry_slew)}]
  }
  puts $channel [format "%-7s %5d %-22s %5d %9.1f %9d %9.1f %9.1f %9.1f" {*}$key $count \
    [expr {double($loads) / $count}] $most_loads [expr {$wire / $count}] $longest $slew]
}
close $channel
report_clock_skew >> $::env(REPORT)
