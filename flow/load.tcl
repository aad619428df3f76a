set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set build $::env(LEVEL_DIR)
# A speed grade other than the released one names its own settings, which
# source the design's and change some of them.
if {[info exists ::env(SETTINGS)]} {
  source $::env(FLOW_DIR)/settings/$::env(SETTINGS).tcl
} else {
  source $::env(FLOW_DIR)/settings/$design.tcl
}

# From the clock tree on, every stage times the slow and the fast corner
# together. The memories have a typical view only, which serves both.
proc read_libraries {{corners {}}} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  if {$corners eq {}} {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

# Behind the tree the constraints are read again, so that the port budgets
# follow the registers' mean clock arrival.
proc read_constraints {} {
  global platform
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::env(LAYOUT_DONT_USE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc load_stage {stage {corners {}}} {
  read_libraries $corners
  read_db $::build/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

# SPARE CELLS
# One recipe for every cluster at both levels, by role and cell: the logic
# cells in one row and the flops in the row above. The multiplexer is an
# AND-OR with one of the inverters on its select, since the library has no
# two-input mux.
set spare_recipe_rows {
  {tielo TIELOx1 tiehi TIEHIx1 inv0 INVx2 inv1 INVx2 nand0 NAND2x1 nand1 NAND2x1
   nor0 NOR2x1 nor1 NOR2x1 andor0 AO21x1 orand0 OA21x2 mux0 AO22x1}
  {flop0 SDFHx1 flop1 SDFHx1}
}
set spare_recipe [concat {*}$spare_recipe_rows]

proc is_spare {inst} {
  return [string match eco_spare_* [$inst getName]]
}

# Rising-edge flops with QN have an SDFH twin with the same pins.
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# One line a path: slack, start, end and the cells between them. The start
# is the first pin behind the clock network.
proc report_worst_paths {file count} {
  set channel [open $file w]
  puts $channel [format "%9s %6s %s" slack cells "start -> end"]
  foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count -endpoint_path_count 1] {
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
    puts $channel [format "%9.1f %6d %s -> %s" [sta::time_sta_ui [$path_end slack]] \
      [expr {max(0, [llength $cells] - 2)}] $start [get_full_name [[$path_end vertex] pin]]]
  }
  close $channel
}

# Scan-enable pins and the inputs of the scan-enable tree with their slew
# at the slow corner, for the comparison of route estimates with
# extraction.
proc write_scan_enable_slews {file} {
  set channel [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm scan_en]
    }
    if {$iterm eq "NULL" && [string match scan_enable_* [$inst getName]]} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
    puts $channel [format "%s %s %.1f" [get_full_name $pin] [[$iterm getNet] getName] \
      [get_property $pin slew_max]]
  }
  close $channel
}

# One line a corner: setup and hold, worst slack and the sum of the misses
# over their endpoints.
proc report_corner_slacks {file} {
  set channel [open $file w]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set values {}
    foreach kind {max min} {
      set worst ""
      set total 0.0
      set missed 0
      foreach path_end [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [sta::time_sta_ui [$path_end slack]]
        set total [expr {$total + $slack}]
        incr missed
      }
      set path_end [lindex [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack -group_path_count 1] 0]
      if {$path_end ne ""} {
        set worst [sta::time_sta_ui [$path_end slack]]
      }
      lappend values $worst $total $missed
    }
    puts $channel [format "%-5s setup WNS %8.1f TNS %10.1f (%d)  hold WNS %8.1f TNS %10.1f (%d)" $corner {*}$values]
  }
  close $channel
}

# A memory moves by less than a track, so that its M4 pins sit on an M4
# track and under an M5 track. Off the tracks the router finds no way in,
# which happens when a memory is turned by 90 degrees.
proc snap_pins_to_tracks {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {round(0.048 * $dbu)}]
  set offset [expr {round(0.012 * $dbu)}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set dx [expr {$offset + round(double($x - $offset) / $pitch) * $pitch - $x}]
    set dy [expr {$offset + round(double($y - $offset) / $pitch) * $pitch - $y}]
    # A memory on the core edge moves inward.
    set core [[ord::get_db_block] getCoreArea]
    set box [$inst getBBox]
    if {[$box xMin] + $dx < [$core xMin]} {
      incr dx $pitch
    } elseif {[$box xMax] + $dx > [$core xMax]} {
      incr dx -$pitch
    }
    if {[$box yMin] + $dy < [$core yMin]} {
      incr dy $pitch
    } elseif {[$box yMax] + $dy > [$core yMax]} {
      incr dy -$pitch
    }
    lassign [$inst getLocation] left bottom
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$left + $dx}] [expr {$bottom + $dy}]
    return
  }
}

# Hold is repaired with the mode ports free, so that the hold paths of the
# shift and BIST modes are repaired with the functional ones. The kit's
# delay cells are free for it alone, since one of them does the work of two
# or three small buffers. The constraints are read again after it.
set hold_repair_options {}
set route_setup_repair_options {}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

proc repair_hold {margin} {
  foreach port [get_ports -quiet {scan_en test_mode mbist_en}] {
    unset_case_analysis $port
  }
  unset_dont_use [get_lib_cells $::hold_cells]
  # A grade may keep a setup margin through hold repair (hold_setup_margin),
  # so that a hold cell does not take a path that setup repair has closed.
  set options $::hold_repair_options
  if {[info exists ::hold_setup_margin]} {
    lappend options -setup_margin $::hold_setup_margin
  }
  repair_timing -hold -hold_margin $margin {*}$options
  read_constraints
}
