source $::env(FLOW_DIR)/load.tcl
set corner $::env(CORNER)
set slice_dir $::env(SLICE_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "9_final"}]
set report [expr {$stage eq "9_final" ? "flat" : "flat_$stage"}]

# FLAT NETLIST
# The slice's routed netlist defines svb_slice, so the top's four instances
# are read as logic and flattened, each with its own slice parasitics.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
define_corners $corner
foreach lib $::env(LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_verilog $slice_dir/9_final.v
read_verilog $build/$stage.v
link_design -hier svb_top
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $build/$stage.spef
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  if {[get_cells -quiet $slice] eq ""} {
    error "no instance $slice"
  }
  read_spef -path $slice $slice_dir/9_final.spef
}

# PATHS
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $build/${report}_${corner}_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $build/${report}_${corner}_paths.rpt

# SLACK
# Port budgets count from the mean register arrival, which the flat netlist
# takes over the slices' registers too, so ports are judged at their own
# level. Across the hierarchy the figure is that of register to register.
report_corner_slacks $build/${report}_$corner.rpt
set channel [open $build/${report}_$corner.rpt a]
foreach kind {max min} name {setup hold} {
  set path_end [lindex [find_timing_paths -path_delay $kind -from [all_registers -clock_pins] \
    -to [all_registers -data_pins] -sort_by_slack -group_path_count 1] 0]
  if {$path_end eq ""} {
    error "no register to register path for $name"
  }
  set register_slack($name) [sta::time_sta_ui [$path_end slack]]
  puts $channel [format "%s register to register %s WNS %.1f ps, %s" $corner $name \
    $register_slack($name) [get_full_name [[$path_end vertex] pin]]]
}
close $channel

# SKEW
# The limit holds for the spread of clock arrival over every register of
# clk_core, top and slices together, which bounds the skew of any path
# between them. Each register counts at the middle of its early and late
# arrival, so the derates do not show as skew. Memories are given apart,
# because each is clocked ahead of its registers on purpose, for its hold
# requirement. Their lead on the earliest register is held to the same
# limit.
set register_times {}
set memory_times {}
foreach pin [all_registers -clock_pins] {
  if {"clk_core" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  set inst [$pin instance]
  set cell [get_name [$inst cell]]
  set time [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  if {[string match fake* $cell]} {
    lappend memory_times $time
  } elseif {![string match ICG* $cell]} {
    lappend register_times $time
  }
}
set register_times [lsort -real $register_times]
set memory_times [lsort -real $memory_times]
if {[llength $register_times] < 40000 || [llength $memory_times] != 33} {
  error "found [llength $register_times] registers and [llength $memory_times] memories"
}
set channel [open $build/${report}_$corner.rpt a]
puts $channel [format "%s clk_core registers %.1f to %.1f ps (%d), skew %.1f ps" $corner \
  [lindex $register_times 0] [lindex $register_times end] [llength $register_times] \
  [expr {[lindex $register_times end] - [lindex $register_times 0]}]]
set all_times [lsort -real [concat $register_times $memory_times]]
set lead [expr {[lindex $register_times 0] - [lindex $memory_times 0]}]
puts $channel [format "%s clk_core memories %.1f to %.1f ps (%d), lead on the registers up to %.1f ps, spread with registers %.1f ps" \
  $corner [lindex $memory_times 0] [lindex $memory_times end] [llength $memory_times] $lead \
  [expr {[lindex $all_times end] - [lindex $all_times 0]}]]
close $channel

# The tree's own report takes every check, clock gates and memories too.
report_clock_skew -clock clk_core -setup -digits 1 > $build/flat_${corner}_skew.rpt
report_clock_skew -clock clk_core -hold -digits 1 >> $build/flat_${corner}_skew.rpt
set channel [open $build/flat_${corner}_skew.rpt]
set text [read $channel]
close $channel
set channel [open $build/${report}_$corner.rpt a]
foreach kind {setup hold} {
  if {![regexp "(-?\\d+\\.\\d+) $kind skew" $text -> value]} {
    error "no $kind skew in the report"
  }
  puts $channel [format "%s clk_core %s skew with gates and memories %.1f ps" $corner $kind $value]
}
close $channel

# VERDICT
# Register to register slack, the registers' arrival spread and the
# memories' lead are the figures held to their limits, slack 0, skew 100 ps
# and a lead of 100 ps. No memory may be clocked after the latest register.
set skew_limit 100.0
set spread [expr {[lindex $register_times end] - [lindex $register_times 0]}]
set misses {}
foreach name {setup hold} {
  if {$register_slack($name) < 0} {
    lappend misses [format "%s register to register %s %.1f ps" $corner $name $register_slack($name)]
  }
}
if {$spread > $skew_limit} {
  lappend misses [format "%s skew %.1f ps over %.0f ps" $corner $spread $skew_limit]
}
if {$lead > $skew_limit} {
  lappend misses [format "%s memory lead %.1f ps over %.0f ps" $corner $lead $skew_limit]
}
if {[lindex $memory_times end] > [lindex $register_times end]} {
  lappend misses [format "%s a memory is clocked %.1f ps after the latest register" $corner \
    [expr {[lindex $memory_times end] - [lindex $register_times end]}]]
}
set channel [open $build/${report}_$corner.rpt a]
if {[llength $misses] > 0} {
  puts $channel "FAIL [join $misses {, }]"
} else {
  puts $channel "PASS $corner flat timing"
}
close $channel
