source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage 6_cts {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

# CAPACITY
# Lower layers lose a share of their tracks to pin access and the rails.
foreach layer $route_adjusted_layers {
  set_global_routing_layer_adjustment $layer $route_adjustment
}

# GLOBAL ROUTE
file delete -force $build/7_groute_congestion.rpt
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $build/7_groute_congestion.rpt -verbose

# REPAIR ON ROUTE PARASITICS
# The cells that the repair adds are routed incrementally. The hook may
# narrow the setup repair here, since the route stage repairs again on
# extracted wires.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin {*}$::route_setup_repair_options
if {$global_route_hold_margin ne ""} {
  repair_hold $global_route_hold_margin
}

# SLEW
# The timing repairs can leave a small buffer on a long net, which is over
# the slew limit once routed. Each such buffer or inverter takes a strong
# cell of its kind. repair_design is not run here, because on route
# estimates it also buffers every net over the slices. Extraction reads up
# to a fifth more slew than the route estimate, so the pass aims at 250 ps
# against the limit of 320 ps, and runs twice, since a stronger driver also
# sharpens the nets behind it.
set_max_transition 250 [current_design]
set swapped 0
set inserted 0
set far_loads [dict create]
set far_drivers [dict create]
# Where the settings give slew_chain_length (um), a long net gets a chain
# of strong buffers instead, from its driver to its slow loads at most that
# far apart, so that no gate and no buffer drives the whole wire; a strong
# buffer whose loads stay slow gets one as well, and the pass runs a third
# time.
set chain_length [expr {[info exists slew_chain_length] ? $slew_chain_length : 0.0}]
set slew_passes [expr {$chain_length > 0 ? {1 2 3} : {1 2}}]
foreach pass $slew_passes {
  estimate_parasitics -global_routing
  report_check_types -max_slew -violators -digits 3 > $build/7_groute_slew_$pass.rpt
  set channel [open $build/7_groute_slew_$pass.rpt]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      continue
    }
    set net [[[ord::get_db_block] findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)x[0-9]+[a-z]*_ASAP7_75t_(L|SL)$} $master -> kind vt]} {
        set strong [expr {$kind eq "BUF" ? "BUFx12f" : "INVx11"}]_ASAP7_75t_$vt
        if {$master ne $strong} {
          # A kept port buffer may be sized, though not removed.
          set kept [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          $inst swapMaster [[ord::get_db] findMaster $strong]
          $inst setDoNotTouch $kept
          puts "SLEW [$inst getName] $master to $strong for $pin"
          incr swapped
        } elseif {$chain_length > 0 && [[[ord::get_db_block] findITerm $pin] isInputSignal]} {
          dict lappend far_loads [$net getName] $pin
          dict set far_drivers [$net getName] $iterm
        }
      } elseif {[[[ord::get_db_block] findITerm $pin] isInputSignal]} {
        dict lappend far_loads [$net getName] $pin
        dict set far_drivers [$net getName] $iterm
      }
    }
  }
  close $channel

  # Loads that stay slow behind a strong driver lie far along the net, and
  # get a buffer of their own among them.
  dict for {net_name pins} $far_loads {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[[ord::get_db_block] findITerm $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
    set locations [list $location]
    if {$chain_length > 0} {
      lassign [[dict get $far_drivers $net_name] getAvgXY] found driver_x driver_y
      lassign $location load_x load_y
      set driver_x [expr {double($driver_x) / $dbu}]
      set driver_y [expr {double($driver_y) / $dbu}]
      set distance [expr {hypot($load_x - $driver_x, $load_y - $driver_y)}]
      set steps [expr {max(1, int(ceil($distance / $chain_length)))}]
      set locations {}
      for {set step $steps} {$step >= 1} {incr step -1} {
        lappend locations [list [expr {$driver_x + ($load_x - $driver_x) * $step / $steps}] \
          [expr {$driver_y + ($load_y - $driver_y) * $step / $steps}]]
      }
    }
    set kept {}
    foreach pin $pins {
      set load [[[ord::get_db_block] findITerm $pin] getInst]
      if {[$load isDoNotTouch]} {
        lappend kept $load
        $load setDoNotTouch 0
      }
    }
    set loads [get_pins $pins]
    foreach location $locations {
      set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads \
        -location $location -buffer_name slew_buffer -net_name slew_net]
      set loads [get_pins [get_full_name $buffer]/A]
      puts "SLEW [get_full_name $buffer] at $location for [llength $pins] loads of $net_name"
      incr inserted
    }
    foreach load $kept {
      $load setDoNotTouch 1
    }
  }
  set far_loads [dict create]
  set far_drivers [dict create]
}
puts "SLEW $swapped drivers made stronger, $inserted buffers among far loads"
detailed_placement
global_route -end_incremental -congestion_report_file $build/7_groute_congestion.rpt

# ANTENNAS
# The kit's technology LEF holds no antenna rules, so the check is kept to
# show that nothing is left for a diode.
set antennas [check_antennas -report_file $build/7_groute_antenna.rpt]
puts "ANTENNA $antennas violations after global route"

# REPORTS
estimate_parasitics -global_routing -spef_file $build/7_groute_estimate.spef
write_scan_enable_slews $build/7_groute_scan_enable.txt
report_corner_slacks $build/7_groute_timing.rpt
report_worst_paths $build/7_groute_paths.rpt 30
report_clock_skew > $build/7_groute_skew.rpt

write_guides $build/7_groute.guide
save_stage 7_groute
