source $::env(FLOW_DIR)/load.tcl
load_stage 2_floorplan

source $::env(FLOW_DIR)/pdn_$design.tcl
if {[info exists rail_end_clearance]} {
  source $::env(FLOW_DIR)/rail_ends.tcl
}

# SUPPLY CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "PDN unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}

save_stage 3_pdn
