# PATH CLASSES
# Every setup endpoint of a stage under SLACK_BELOW ps at the slow corner,
# sorted by the class of its worst path:
#   ports  from or to a pin of the level
#   macro  from or to a memory: the bank reads into the gather rotator, the
#          reorder buffer's memories, the descriptor table
#   wire   from or to a slice pin at the top: the spine's runs between the
#          slices and the band
#   clock  a register pair whose capture clock comes earlier than its
#          launch clock by more than CLOCK_SKEW_PS, once the tree is built
#          (the skew column: capture less launch clock arrival)
#   logic  the rest: logic depth between registers of the level
# One line an endpoint, then the count, worst slack and median cell count of
# each class. Before the tree the clocks are ideal and the wires estimated
# from placement; behind it the routed stages read their own parasitics.
source $::env(FLOW_DIR)/load.tcl
set stage $::env(STAGE)
set ::clock_tree_built [expr {$stage ni {4_gplace 5_place}}]
load_stage $stage
if {$stage in {4_gplace 5_place 6_cts}} {
  estimate_parasitics -placement
} elseif {$stage eq "7_groute"} {
  estimate_parasitics -global_routing
} else {
  read_spef $::build/$stage.spef
}
set below $::env(SLACK_BELOW)
set skew_limit $::env(CLOCK_SKEW_PS)

proc pin_owner {name} {
  if {[string first / $name] < 0} {
    return port
  }
  set inst [get_cells -quiet [file dirname $name]]
  if {$inst eq ""} {
    return cell
  }
  set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
  if {$master eq "svb_slice"} {
    return slice
  }
  if {[string match fake* $master]} {
    return memory
  }
  return cell
}

set report [open $::env(REPORT) w]
set counts [dict create]
set worst [dict create]
set depths [dict create]
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $below]
foreach path_end $paths {
  set cells {}
  set start ""
  foreach pin [lreverse [[$path_end path] pins]] {
    if {$start eq "" && ![sta::is_clock $pin]} {
      set start [get_full_name $pin]
    }
    set inst [$pin instance]
    if {$start ne "" && $inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  set end [get_full_name [[$path_end vertex] pin]]
  set depth [expr {max(0, [llength $cells] - 2)}]
  set owners [list [pin_owner $start] [pin_owner $end]]
  set skew 0.0
  if {$::clock_tree_built && ![$path_end is_output_delay] && [pin_owner $start] ne "port"} {
    set skew [sta::time_sta_ui [$path_end clk_skew]]
  }
  if {"port" in $owners} {
    set class ports
  } elseif {"memory" in $owners} {
    set class macro
  } elseif {"slice" in $owners} {
    set class wire
  } elseif {$skew < -$skew_limit} {
    set class clock
  } else {
    set class logic
  }
  set slack [sta::time_sta_ui [$path_end slack]]
  puts $report [format "%-5s %8.1f %4d %7.1f %s -> %s" $class $slack $depth $skew $start $end]
  dict incr counts $class
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
  }
  dict lappend depths $class $depth
}
puts $report ""
puts $report [format "%-5s %9s %9s %8s" class endpoints worst cells]
foreach class {ports macro wire clock logic} {
  if {[dict exists $counts $class]} {
    set sorted [lsort -integer [dict get $depths $class]]
    puts $report [format "%-5s %9d %9.1f %8d" $class [dict get $counts $class] [dict get $worst $class] \
      [lindex $sorted [expr {[llength $sorted] / 2}]]]
  } else {
    puts $report [format "%-5s %9d %9s %8s" $class 0 - -]
  }
}
puts $report "endpoints under $below ps at the slow corner: [llength $paths]"
close $report
