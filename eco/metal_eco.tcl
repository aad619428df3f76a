source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage 10_eco {slow fast}
read_spef $build/10_eco.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer $route_adjusted_layers {
  set_global_routing_layer_adjustment $layer $route_adjustment
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANGE LIST
# One edit a line, applied in order: net NAME, disconnect INST PIN and
# connect INST PIN NET. Names are those of the database; a bracket may be
# written with or without its backslash.
set changes {}
set channel [open $::env(METAL_CHANGES)]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {[llength $words] == 0} {
    continue
  }
  set arity [dict create net 2 disconnect 3 connect 4]
  set verb [lindex $words 0]
  if {![dict exists $arity $verb] || [llength $words] != [dict get $arity $verb]} {
    error "change list line $number: cannot read '$line'"
  }
  lappend changes [list $number {*}$words]
}
close $channel
if {[llength $changes] == 0} {
  error "change list $::env(METAL_CHANGES) holds no edit"
}

proc find_inst {name line} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "change list line $line: no instance $name"
  }
  return $inst
}

proc find_iterm {name pin line} {
  set iterm [[find_inst $name $line] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "change list line $line: instance $name has no pin $pin"
  }
  return $iterm
}

proc sta_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc lookup {dictionary args} {
  set default [lindex $args end]
  set keys [lrange $args 0 end-1]
  if {[dict exists $dictionary {*}$keys]} {
    return [dict get $dictionary {*}$keys]
  }
  return $default
}

# Signal wire length of each net, by layer, in um.
proc wire_lengths {nets} {
  set lengths [dict create]
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) / double($::dbu)}]
      dict set lengths [$net getName] [[$shape getTechLayer] getName] \
        [expr {[lookup $lengths [$net getName] [[$shape getTechLayer] getName] 0.0] + $length}]
    }
  }
  return $lengths
}

# PATHS BEFORE
# Timing is followed through every pin of a design cell that the list
# moves onto another net.
set followed {}
foreach change $changes {
  lassign $change line verb name pin
  if {$verb eq "connect" && ![is_spare [find_inst $name $line]]} {
    lappend followed [find_iterm $name $pin $line]
  }
}

proc report_followed {file} {
  set channel [open $file w]
  foreach iterm $::followed {
    set pin [sta_pin $iterm]
    foreach {kind corner} {max slow min fast} {
      set path_end [lindex [find_timing_paths -through $pin -path_delay $kind -corner $corner] 0]
      if {$path_end eq ""} {
        puts $channel "[get_full_name $pin] $kind $corner: no path"
        continue
      }
      puts $channel [format "%s %s %s slack %.1f ps" [get_full_name $pin] $kind $corner \
        [sta::time_sta_ui [$path_end slack]]]
    }
  }
  close $channel
  foreach iterm $::followed {
    report_checks -through [sta_pin $iterm] -path_delay max -corner slow -fields {slew cap} -digits 1 >> $file
    report_checks -through [sta_pin $iterm] -path_delay min -corner fast -fields {slew cap} -digits 1 >> $file
  }
}

report_followed $build/11_metal_paths_before.rpt

# PLACEMENT AT THE START
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set lengths_before [wire_lengths [$block getNets]]

# EDITS
# Every net whose pins change loses its wires and is routed again. The
# spare cells and tie nets that an edit touches lose their do-not-touch
# mark first, since the database refuses to rewire them otherwise.
global_route -start_incremental
set touched [dict create]
set report [open $build/11_metal_changes.rpt w]
foreach change $changes {
  lassign $change line verb name pin net_name
  switch $verb {
    net {
      if {[$block findNet $name] ne "NULL"} {
        error "change list line $line: net $name exists"
      }
      odb::dbNet_create $block $name
      puts $report "net $name"
    }
    disconnect {
      set iterm [find_iterm $name $pin $line]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "change list line $line: $name $pin is not connected"
      }
      [$iterm getInst] setDoNotTouch 0
      $net setDoNotTouch 0
      $iterm disconnect
      dict set touched [$net getName] $net
      puts $report "disconnect $name $pin from [$net getName]"
    }
    connect {
      set iterm [find_iterm $name $pin $line]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "change list line $line: no net $net_name"
      }
      if {[$iterm getNet] ne "NULL"} {
        error "change list line $line: $name $pin is still on [[$iterm getNet] getName]"
      }
      [$iterm getInst] setDoNotTouch 0
      $net setDoNotTouch 0
      $iterm connect $net
      dict set touched $net_name $net
      puts $report "connect $name $pin to $net_name"
    }
  }
}

# A net left with a driver and no load, or with loads and no driver, is
# taken as a mistake in the list.
dict for {net_name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "net $net_name has $drivers drivers and $loads loads after the edits"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "[dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer $route_top_layer \
  -output_drc $build/11_metal_route_drc.rpt -verbose 1

set antennas [check_antennas -report_file $build/11_metal_antenna.rpt]
puts "ANTENNA $antennas violations after the metal ECO route"

# PLACEMENT AT THE END
# No cell may have been added, removed, moved, turned or resized.
set changed 0
foreach inst [$block getInsts] {
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne $place} {
    puts $report "placement changed: [$inst getName] $place"
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $places]} {
  error "$changed cells changed their place or master, [llength [$block getInsts]] against [dict size $places] cells"
}
check_placement -verbose

# WIRE LENGTH
# By layer, for the nets that the list touched and for all others, which
# the router may have moved to make room.
set lengths_after [wire_lengths [$block getNets]]
set added [dict create]
set moved_nets 0
foreach net_name [lsort -unique [concat [dict keys $lengths_before] [dict keys $lengths_after]]] {
  set before [lookup $lengths_before $net_name {}]
  set after [lookup $lengths_after $net_name {}]
  if {$before eq $after} {
    continue
  }
  set group [expr {[dict exists $touched $net_name] ? "changed" : "other"}]
  if {$group eq "other"} {
    incr moved_nets
  }
  foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set delta [expr {[lookup $after $layer 0.0] - [lookup $before $layer 0.0]}]
    dict set added $group $layer [expr {[lookup $added $group $layer 0.0] + $delta}]
  }
  if {$group eq "changed"} {
    puts $report [format "wire %-40s %s" $net_name [lmap {layer length} $after {format "%s %.3f" $layer $length}]]
  }
}
foreach group {changed other} {
  set total 0.0
  set line {}
  foreach layer [lsort [dict keys [lookup $added $group {}]]] {
    set delta [dict get $added $group $layer]
    set total [expr {$total + $delta}]
    lappend line [format "%s %+.3f" $layer $delta]
  }
  puts $report [format "wire added on %s nets: %+.3f um (%s)" $group $total [join $line ", "]]
}
puts $report "$moved_nets other nets rewired by the router"
close $report

# DESIGN RULES
drt::check_drc -output_file $build/11_metal_drc.rpt
set channel [open $build/11_metal_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "DRC $violations violations"

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 11_metal

# EXTRACTION AND TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_metal.spef
read_spef $build/11_metal.spef
report_corner_slacks $build/11_metal_timing.rpt
report_worst_paths $build/11_metal_paths.rpt 30
report_followed $build/11_metal_paths_after.rpt

# HAND-OFF VIEWS
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/11_metal.v
write_sdc $build/11_metal.sdc
