source $::env(FLOW_DIR)/load.tcl
load_stage 5_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The lockup latches that scan stitching adds get their supply here.
global_connect

# UPPER LAYERS
# The platform gives M8 and M9 no resistance, which stops the solver.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# POWER
# The memories and the slices have no power in their views, so every part
# gets its share of the design's power estimate by hand: the memories split
# their stated power evenly and the logic power goes by cell area.
set slice_area 0.0
set channel [open $::env(SLICE_AREA_REPORT)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+(Total|Macro|Fill cell|Tap cell)\s+\d+\s+([\d.]+)} $line -> kind area]} {
    set slice_area [expr {$kind eq "Total" ? $slice_area + $area : $slice_area - $area}]
  }
}
close $channel

set top_area 0.0
set slices {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "svb_slice"} {
    lappend slices [$inst getName]
  } elseif {[$master isBlock]} {
    lappend memories [$inst getName]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set top_area [expr {$top_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

set memory_power [expr {$ir_memory_power / ([llength $memories] + [llength $slices] * $ir_slice_memories)}]
set logic_power [expr {$ir_total_power - $ir_memory_power}]
set logic_area [expr {$top_area + [llength $slices] * $slice_area}]
set slice_power [expr {$logic_power * $slice_area / $logic_area + $ir_slice_memories * $memory_power}]
set top_power [expr {$logic_power * $top_area / $logic_area}]
foreach name $slices {
  set_pdnsim_inst_power -inst $name -power $slice_power
}
foreach name $memories {
  set_pdnsim_inst_power -inst $name -power $memory_power
}

# The top's own cells take the activity that brings them to their share.
set_power_activity -global -activity 0.1
with_output_to_variable report {report_power}
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> measured
set_power_activity -global -activity [expr {0.1 * $top_power / $measured}]
puts [format "IR power: slice %.2f mW, memory %.2f mW, top cells %.2f mW (%.2f mW at activity 0.1)" \
  [expr {$slice_power * 1e3}] [expr {$memory_power * 1e3}] [expr {$top_power * 1e3}] [expr {$measured * 1e3}]]

# BUMP SOURCES
# One grid of bump sites at the bump pitch from the first VDD strap
# crossing, VDD on the sites where column plus row is even and VSS on the
# others, so that each rail has one bump every 5,000 um2. A source covers
# the pad, which spans more than one strap pitch of either rail.
proc first_strap {net layer vertical} {
  set first ""
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
        continue
      }
      set centre [expr {$vertical ? ([$wire xMin] + [$wire xMax]) / 2 : ([$wire yMin] + [$wire yMax]) / 2}]
      if {$first eq "" || $centre < $first} {
        set first $centre
      }
    }
  }
  return [expr {double($first) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

set first_x [first_strap VDD M9 1]
set first_y [first_strap VDD M8 0]

set channel [open $build/ir.rpt w]
puts $channel [format "supply %.3f V, bumps every %.1f um, pad %.1f um, M8 and M9 straps %.2f um every %.1f um, M7 %.3f um every %.1f um" \
  $ir_supply $bump_pitch $bump_pad $mesh_width $mesh_pitch $strap_m7_width $strap_m7_pitch]
foreach net {VDD VSS} volts [list $ir_supply 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set file $build/ir_$net.vsrc
  set sources [open $file w]
  set count 0
  set parity [expr {$net eq "VDD" ? 0 : 1}]
  for {set column 0} {$first_x + $column * $bump_pitch < $die_right} {incr column} {
    for {set row 0} {$first_y + $row * $bump_pitch < $die_top} {incr row} {
      if {($column + $row) % 2 == $parity} {
        puts $sources [format "%.3f, %.3f, %.1f, %.3f" [expr {$first_x + $column * $bump_pitch}] \
          [expr {$first_y + $row * $bump_pitch}] $bump_pad $volts]
        incr count
      }
    }
  }
  close $sources
  puts "IR $count bump sources for $net in $file"
  analyze_power_grid -net $net -vsrc $file -voltage_file $build/ir_$net.csv

  # WORST DROP
  set worst 0.0
  set total 0.0
  set pins 0
  set voltages [open $build/ir_$net.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set value [lindex [split $line ,] end]
    set drop [expr {abs($value - $volts)}]
    set worst [expr {max($worst, $drop)}]
    set total [expr {$total + $drop}]
    incr pins
  }
  close $voltages
  puts $channel [format "%-4s %3d bumps, worst drop %.2f mV (%.2f%%), average %.2f mV over %d pins" $net $count \
    [expr {$worst * 1e3}] [expr {100.0 * $worst / $ir_supply}] [expr {1e3 * $total / max($pins, 1)}] $pins]
}
close $channel
