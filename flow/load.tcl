set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set build $::env(LEVEL_DIR)
source $::env(FLOW_DIR)/settings/$design.tcl

proc read_libraries {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc read_constraints {} {
  global platform
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  set_dont_use $::env(LAYOUT_DONT_USE)
}

proc load_stage {stage} {
  read_libraries
  read_db $::build/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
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
