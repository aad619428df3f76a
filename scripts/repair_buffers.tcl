source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "9_final"}]
load_stage $stage
read_spef $build/$stage.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# INSTANCE POWER
# The sign-off power table names instances without the escapes that the
# database keeps, so names are looked up with the backslashes taken out.
set power [dict create]
set channel [open $::env(INSTANCES)]
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "$::env(INSTANCES): not an instance power table"
}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    error "$::env(INSTANCES): cannot read '$line'"
  }
  dict set power [lindex $fields 0] [list [lindex $fields 3] [lindex $fields 5]]
}
close $channel

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc power_of {name index} {
  set name [plain $name]
  if {![dict exists $::power $name]} {
    return 0.0
  }
  return [expr {1e3 * [lindex [dict get $::power $name] $index]}]
}

# REGIONS
# The spine lies between the west and the east slices and the south band
# under the lower pair, as the outline script places them.
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_left [$core xMin]
set spine_right [$core xMax]
set band_top [$core yMax]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "svb_slice"} {
    continue
  }
  set box [$inst getBBox]
  lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMax] <= $middle} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
  set band_top [expr {min($band_top, [$box yMin])}]
}
if {[llength $slice_boxes] != 4} {
  error "expected 4 placed slices, found [llength $slice_boxes]"
}
set spine_found [expr {double($spine_right - $spine_left) / $dbu}]
if {abs($spine_found - $spine_width) > 0.5} {
  error [format "spine of %.3f um between the slices, the settings give %.3f um" $spine_found $spine_width]
}
set band_found [expr {double($band_top - [$core yMin]) / $dbu}]
if {$band_found < $band_least} {
  error [format "south band of %.3f um, under the least of %.3f um" $band_found $band_least]
}

proc region_of {x y} {
  foreach box $::slice_boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return slice
    }
  }
  if {$y < $::band_top} {
    return band
  }
  if {$x >= $::spine_left && $x <= $::spine_right} {
    return spine
  }
  return side
}

# CHAINS
# A chain runs from the first cell that is not a buffer or inverter, or a
# top port, through buffers and inverters to the cells, macro pins and
# ports that it feeds.
proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]}]
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# An end is {type name x y}, with type port, slice, macro or cell.
proc end_of {terminal} {
  if {[string match *dbBTerm* $terminal]} {
    set box [$terminal getBBox]
    return [list port [$terminal getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set inst [$terminal getInst]
  set master [$inst getMaster]
  lassign [$terminal getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  set type cell
  if {[$master isBlock]} {
    set type [expr {[$master getName] eq "svb_slice" ? "slice" : "macro"}]
  }
  return [list $type [plain [$inst getName]]/[[$terminal getMTerm] getName] $x $y]
}

# The root is the chain's first end and the net that it drives.
set roots [dict create]
proc root_of {net} {
  set start [$net getName]
  if {[dict exists $::roots $start]} {
    return [dict get $::roots $start]
  }
  set root [list {none {} 0 0} $net]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    if {[string match *dbBTerm* $driver] || ![is_buffer [$driver getInst]]} {
      set root [list [end_of $driver] $net]
      break
    }
    set input [signal_input [$driver getInst]]
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
    set root [list {none {} 0 0} $net]
  }
  dict set ::roots $start $root
  return $root
}

set leaves [dict create]
proc leaves_of {net} {
  set name [$net getName]
  if {[dict exists $::leaves $name]} {
    return [dict get $::leaves $name]
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [signal_output $inst]
      if {$output ne ""} {
        lappend found {*}[leaves_of [$output getNet]]
      }
    } else {
      lappend found [end_of $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [end_of $bterm]
    }
  }
  dict set ::leaves $name $found
  return $found
}

# NET CLASSES
# A buffer takes its class from its chain's driver and the ends behind the
# buffer itself. The host pins lie on the south edge, under the band, and
# any other port is a north pin.
set fanout_loads 16             ;# loads under the chain's driver
set classes {"host pins to band" "band to spine" "spine to slice pins" fanout other}

proc class_of {root ends tree_loads} {
  set regions {}
  set host 0
  set slice 0
  foreach end [concat [list $root] $ends] {
    lassign $end type name x y
    switch $type {
      port {
        if {$y < $::band_top} {
          set host 1
        }
      }
      slice {
        set slice 1
      }
      none {}
      default {
        lappend regions [region_of $x $y]
      }
    }
  }
  if {$host} {
    return "host pins to band"
  }
  if {$slice} {
    return "spine to slice pins"
  }
  if {"band" in $regions && "spine" in $regions} {
    return "band to spine"
  }
  if {$tree_loads >= $::fanout_loads} {
    return fanout
  }
  return other
}

proc repair_kind {name} {
  if {[regexp {^(rebuffer|split)[0-9]+$} $name]} {
    return setup
  }
  if {[regexp {^(load_slew|slew_buffer)[0-9]*$} $name]} {
    return slew
  }
  if {[regexp {^max_length[0-9]+$} $name]} {
    return "wire length"
  }
  if {[regexp {^max_cap[0-9]+$} $name]} {
    return capacitance
  }
  return ""
}

proc place_of {end} {
  lassign $end type name x y
  switch $type {
    port {return [expr {$y < $::band_top ? "host pins" : "north pins"}]}
    slice {return "slice pins"}
    none {return "no driver"}
  }
  return [region_of $x $y]
}

# BUFFERS
# The slack is that of the buffers in place, so a buffer that made its own
# path shows the slack it gave.
set kinds {setup slew "wire length" capacitance}
set buffers {}
set nets [dict create]
set skipped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kind [repair_kind $name]
  if {$kind eq ""} {
    continue
  }
  set master [[$inst getMaster] getName]
  set input [signal_input $inst]
  set output [signal_output $inst]
  if {![is_buffer $inst] || $input eq "" || $output eq ""} {
    lappend skipped "$name ($master)"
    continue
  }
  set drive ?
  regexp {^[A-Z]+[0-9]*(x[0-9p]+f?)_} $master -> drive
  lassign [root_of [$input getNet]] root root_net
  set ends [leaves_of [$output getNet]]
  set tree_loads [llength [leaves_of $root_net]]
  set class [class_of $root $ends $tree_loads]
  set slack [get_property [get_pins [plain $name]/[[$output getMTerm] getName]] slack_max]
  set to [lsort -unique [lmap end $ends {place_of $end}]]
  set box [$inst getBBox]
  set at [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend buffers [list [plain $name] $kind $master $drive $class $slack [power_of $name 1] \
    [place_of $root] [join $to +] $at [llength $ends] $tree_loads [lindex $root 1]]
  dict set nets [$output getNet] $class
  if {![dict exists $nets [$input getNet]]} {
    dict set nets [$input getNet] $class
  }
}

# TABLES
proc lookup {table key default} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : $default}]
}

set slack_limit 100
set unconstrained 1e9
set count [dict create]
set power_sum [dict create]
set relaxed [dict create]
set chains [dict create]
set placed [dict create]
set drives [dict create]
set slack_bins {0 50 100 200 500}
set slack_rows [dict create]
foreach buffer $buffers {
  lassign $buffer name kind master drive class slack milliwatts from to at
  dict incr placed [list $class $at]
  dict incr placed [list all $at]
  foreach key [list [list $class $kind] [list $class all] [list all $kind] [list all all]] {
    dict incr count $key
    dict set power_sum $key [expr {[lookup $power_sum $key 0.0] + $milliwatts}]
    if {$slack > $slack_limit} {
      dict incr relaxed $key
    }
  }
  dict incr chains [list $class $from $to]
  dict incr drives [list $drive $kind]
  dict incr drives [list $drive all]
  dict set power_sum [list drive $drive] [expr {[lookup $power_sum [list drive $drive] 0.0] + $milliwatts}]
  set bin "over 500 ps"
  if {$slack >= $unconstrained} {
    set bin unconstrained
  } else {
    set low ""
    foreach edge $slack_bins {
      if {$slack < $edge} {
        set bin [expr {$low eq "" ? "under $edge ps" : "$low to $edge ps"}]
        break
      }
      set low $edge
    }
  }
  dict incr slack_rows [list $bin $kind]
  dict incr slack_rows [list $bin all]
}

proc kind_columns {table first} {
  set line ""
  foreach kind [concat $::kinds all] {
    append line [format "%9d" [lookup $table [list $first $kind] 0]]
  }
  return $line
}

set channel [open $::env(REPORT) w]
puts $channel "REPAIR BUFFERS OF $design ($stage, slow corner, power from $::env(INSTANCES))"
puts $channel ""
puts $channel "REGIONS"
puts $channel [format "spine       x %9.3f to %9.3f um, %.3f um wide" [expr {double($spine_left) / $dbu}] \
  [expr {double($spine_right) / $dbu}] $spine_found]
puts $channel [format "south band  y %9.3f to %9.3f um, %.3f um high" [expr {double([$core yMin]) / $dbu}] \
  [expr {double($band_top) / $dbu}] $band_found]
foreach box $slice_boxes {
  lassign $box left bottom right top
  puts $channel [format "slice       %9.3f %9.3f to %9.3f %9.3f um" [expr {double($left) / $dbu}] \
    [expr {double($bottom) / $dbu}] [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]
}
puts $channel "A chain is fanout from $fanout_loads loads under its driver."
puts $channel ""

puts $channel "BY NET CLASS"
puts $channel [format "%-22s%9s%9s%9s%9s%9s%9s%12s" "" setup slew length cap all mW "over $slack_limit ps"]
foreach class [concat $classes all] {
  puts $channel [format "%-22s%s%9.3f%12d" $class [kind_columns $count $class] \
    [lookup $power_sum [list $class all] 0.0] [lookup $relaxed [list $class all] 0]]
}
puts $channel ""

puts $channel "WHERE THE BUFFERS STAND"
puts $channel [format "%-22s%9s%9s%9s%9s" "" band spine side all]
foreach class [concat $classes all] {
  set line [format "%-22s" $class]
  foreach region {band spine side} {
    append line [format "%9d" [lookup $placed [list $class $region] 0]]
  }
  puts $channel "$line[format "%9d" [lookup $count [list $class all] 0]]"
}
puts $channel ""

puts $channel "CHAIN ENDS (driver, then the ends behind the buffer)"
puts $channel [format "%-22s%-14s%-34s%9s" "" from to buffers]
foreach class $classes {
  set rows {}
  dict for {key value} $chains {
    if {[lindex $key 0] eq $class} {
      lappend rows [list {*}[lrange $key 1 2] $value]
    }
  }
  foreach row [lsort -integer -decreasing -index 2 $rows] {
    puts $channel [format "%-22s%-14s%-34s%9d" $class {*}$row]
  }
}
puts $channel ""

puts $channel "BY DRIVE SIZE"
puts $channel [format "%-22s%9s%9s%9s%9s%9s%9s" "" setup slew length cap all mW]
set sizes [lsort -unique [lmap key [dict keys $drives] {lindex $key 0}]]
foreach drive [lsort -command {apply {{a b} {
  regsub -all {[^0-9]} [string map {p .} $a] {} x
  regsub -all {[^0-9]} [string map {p .} $b] {} y
  expr {$x == $y ? [string compare $a $b] : ($x < $y ? -1 : 1)}
}}} $sizes] {
  puts $channel [format "%-22s%s%9.3f" $drive [kind_columns $drives $drive] [dict get $power_sum [list drive $drive]]]
}
puts $channel ""

puts $channel "WORST SETUP SLACK THROUGH THE BUFFER"
puts $channel [format "%-22s%9s%9s%9s%9s%9s" "" setup slew length cap all]
foreach bin {"under 0 ps" "0 to 50 ps" "50 to 100 ps" "100 to 200 ps" "200 to 500 ps" "over 500 ps" unconstrained} {
  if {[dict exists $slack_rows [list $bin all]]} {
    puts $channel [format "%-22s%s" $bin [kind_columns $slack_rows $bin]]
  }
}
puts $channel [format "%-22s%s" "over $slack_limit ps" [kind_columns $relaxed all]]
puts $channel ""

# NETS
# Every net into or out of a repair buffer, with the switching power that
# sign-off puts on its driver.
set net_rows {}
dict for {net class} $nets {
  set driver [driver_of $net]
  set driver_name -
  set cell port
  set switching 0.0
  if {$driver ne "" && ![string match *dbBTerm* $driver]} {
    set inst [$driver getInst]
    set driver_name [plain [$inst getName]]/[[$driver getMTerm] getName]
    set cell [[$inst getMaster] getName]
    set switching [power_of [$inst getName] 0]
  } elseif {$driver ne ""} {
    set driver_name [$driver getName]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [$bterm getName]
    }
  }
  set first [lindex [lsort -dictionary $loads] 0]
  if {[llength $loads] > 1} {
    append first " +[expr {[llength $loads] - 1}]"
  }
  set length 0.0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {double([$wire getLength]) / $dbu}]
  }
  lappend net_rows [list [plain [$net getName]] $class $driver_name $cell $first $length $switching]
}

proc net_table {channel title rows} {
  puts $channel $title
  puts $channel [format "%-10s %-20s %-44s %-20s %-52s%8s%9s" net class driver cell loads um mW]
  foreach row $rows {
    puts $channel [format "%-10s %-20s %-44s %-20s %-52s%8.1f%9.4f" {*}$row]
  }
  puts $channel ""
}
net_table $channel "LONGEST ROUTED NETS (into or out of a repair buffer)" \
  [lrange [lsort -real -decreasing -index 5 $net_rows] 0 19]
net_table $channel "HIGHEST SWITCHING POWER (into or out of a repair buffer, the driver's switching)" \
  [lrange [lsort -real -decreasing -index 6 $net_rows] 0 19]
if {[llength $skipped] > 0} {
  puts $channel "repair cells that are not buffers, left out: [join $skipped {, }]"
}
close $channel

# BUFFER TABLE
set channel [open [file rootname $::env(REPORT)].tsv w]
puts $channel [join {buffer kind cell drive class slack_ps total_mw from to at loads tree_loads driver} \t]
foreach buffer $buffers {
  puts $channel [join $buffer \t]
}
close $channel
