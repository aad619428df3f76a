source $::env(FLOW_DIR)/load.tcl
load_stage 4_gplace
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR AND LEGALIZE
# Every port gets a buffer of its own, so that no port meets logic directly.
buffer_ports

# The repairs later take out buffers that they find redundant, port buffers
# among them, which sign-off wants on every port. They are kept.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# Ports that a mode holds by case analysis are left out above. Their
# buffers are kept from the repairs, which would take them out again.
foreach port [get_ports -quiet {scan_en test_mode mbist_en}] {
  set buffer [insert_buffer -buffer_cell $port_buffer -net [get_name [get_nets -of_objects $port]] \
    -buffer_name port_buffer_[get_name $port]]
  set_dont_touch $buffer
}

estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $build/5_place_timing.rpt
report_tns >> $build/5_place_timing.rpt
report_worst_slack -min >> $build/5_place_timing.rpt
report_worst_paths $build/5_place_paths.rpt 30
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded >> $build/5_place_timing.rpt
report_design_area > $build/5_place_area.rpt
report_cell_usage >> $build/5_place_area.rpt

# INSTANCE COUNT
# Placed instances count standard cells and macros, without taps, fill,
# decap and spare cells. The SLVT share is taken over the same instances.
set placed 0
set fast_vt 0
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  if {[is_spare $inst]} {
    incr spares
    continue
  }
  incr placed
  if {[string match *_SL $master]} {
    incr fast_vt
  }
}
set channel [open $build/5_place_area.rpt a]
puts $channel [format "placed instances %d, SLVT %d (%.1f%%), spare cells %d" $placed $fast_vt \
  [expr {100.0 * $fast_vt / $placed}] $spares]
close $channel

save_stage 5_place
