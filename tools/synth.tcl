set top $::env(DESIGN)
set out_dir $::env(RESULT_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# The first library gives the units and the flop and clock buffer Vt.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# REGISTERS AND CLOCK GATES
# Registers keep their source names, so the sign-off RTL check and the
# equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

# DESIGN
# A grade's defines, as its design descriptions give them.
if {[info exists ::env(DEFINES)]} {
  foreach define $::env(DEFINES) {
    read_rtl -define $define
  }
}
foreach param $::env(PARAMETERS) {
  read_rtl -parameter $param
}
foreach box $::env(BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top
# The mode constraints source the sign-off helper for their port budgets.
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# BUILD
# The 870 ps top's control paths into the cutter and the payload choice
# missed its clock after layout by 10 ps at the default effort, and met it
# at the high one with 17 ps on every register path. The 943 ps top keeps
# the default, because the high effort's netlist overflowed its global
# route, and the slice keeps it because its area sets its outline.
if {[info exists ::env(SETTINGS)] && $::env(SETTINGS) eq "svb_top_1150"} {
  synthesize -effort high -stages $out_dir/stages
} else {
  synthesize -stages $out_dir/stages
}
write_hints $out_dir/stages

# RESULTS
report_results > $out_dir/synth_results.rpt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
write_netlist -flat $out_dir/1_synth.v
