source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "9_final"}]
set report [expr {$stage eq "9_final" ? "skew" : "skew_$stage"}]
load_stage $stage
read_spef $build/$stage.spef
set corner $::env(CORNER)

# SLICE INSERTION DELAY
# The slice's registers lie as far behind its clock pin as the slice's own
# report of this corner gives, from its routed parasitics.
proc slice_insertion {file corner} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$corner clk_core: svb_slice registers (\\S+) to (\\S+) ps" $text -> early late]} {
    error "no $corner line in $file"
  }
  return [dict create min $early max $late]
}

# REGISTER CLOCK ARRIVALS
# Each register counts at the middle of its early and late arrival, so the
# derates do not show as skew.
proc middle {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

set top_times {}
set slice_times {}
set insertion {}
if {[info exists ::env(SLICE_SKEW)]} {
  set insertion [slice_insertion $::env(SLICE_SKEW) $corner]
}
foreach inst [get_cells -hierarchical *] {
  if {[get_name [$inst cell]] eq "svb_slice"} {
    set time [middle [get_pins [get_name $inst]/clk_core]]
    lappend slice_times [expr {$time + [dict get $insertion min]}] [expr {$time + [dict get $insertion max]}]
  }
}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set cell [get_name [$inst cell]]
  if {$cell eq "svb_slice" || [get_property $inst is_macro] || [string match ICG* $cell]} {
    continue
  }
  if {"clk_core" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend top_times [middle $pin]
  }
}

set top_times [lsort -real $top_times]
set slice_times [lsort -real $slice_times]
set all_times [lsort -real [concat $top_times $slice_times]]
set channel [open $build/${report}_$corner.rpt w]
puts -nonewline $channel [format "%s clk_core: %s registers %.1f to %.1f ps (%d)" \
  $corner $design [lindex $top_times 0] [lindex $top_times end] [llength $top_times]]
if {[llength $slice_times] > 0} {
  puts -nonewline $channel [format ", slice registers %.1f to %.1f ps" [lindex $slice_times 0] [lindex $slice_times end]]
}
puts $channel [format ", skew %.1f ps" [expr {[lindex $all_times end] - [lindex $all_times 0]}]]
close $channel
