set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round(10.0 * $dbu)}]

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$net getName]
    }
    set net [$input getNet]
  }
  return [$net getName]
}

proc new_net {name} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findNet "${name}_$index"] ne "NULL"} {
    incr index
  }
  return [odb::dbNet_create $block "${name}_$index"]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net scan_[$inst getName]]
    $iterm connect $net
  }
  return $net
}

# FLOPS BY CLOCK AND PLACE
# Flops behind one clock gate follow each other, so that a shift hop rarely
# crosses between branches of the tree, whose skew would need hold buffers.
# A serpentine over 10 um bands keeps each chain's hops short.
set flops {}
set group_places [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set key [expr {$band % 2 ? -$x : $x}]
  set clock_net [[$inst findITerm CLK] getNet]
  set root [clock_root $clock_net]
  lappend flops [list $root $band $key [$inst getName] [$clock_net getName] $x $y]
  dict lappend group_places [$clock_net getName] [list $x $y]
}

# The groups follow a serpentine of their own over 40 um bands, so that a
# chain steps from one group to a near one.
set group_height [expr {4 * $band_height}]
set group_order [dict create]
dict for {name places} $group_places {
  set x 0
  set y 0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  set x [expr {$x / [llength $places]}]
  set band [expr {($y / [llength $places]) / $group_height}]
  dict set group_order $name [list $band [expr {$band % 2 ? -$x : $x}]]
}
set flops [lmap flop $flops {concat $flop [dict get $group_order [lindex $flop 4]]}]
set flops [lsort -index 2 -integer $flops]
set flops [lsort -index 1 -integer $flops]
set flops [lsort -index 4 $flops]
set flops [lsort -index 8 -integer $flops]
set flops [lsort -index 7 -integer $flops]
set flops [lsort -index 0 $flops]
set total [llength $flops]
if {$total < $scan_chains} {
  error "only $total scan flops for $scan_chains chains"
}

# CHAINS
set lockups 0
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # A chain never ends on the first stage of a synchronizer.
  set last [lindex $members end 3]
  if {[string match *first_stage* $last]} {
    set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
  }

  set port_index [expr {$scan_first_chain + $chain}]
  set feed [[$block findBTerm "$scan_in_port\[$port_index\]"] getNet]
  set feed_root ""
  foreach entry $members {
    lassign $entry root band key name
    set inst [$block findInst $name]
    # Lockup latch where the chain changes clock
    if {$feed_root ne "" && $root ne $feed_root} {
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$lockups"]
      [$latch findITerm D] connect $feed
      [$latch findITerm CLK] connect $feed_clock
      set feed [output_net $latch Q]
      incr lockups
    }
    [$inst findITerm SI] connect $feed
    set feed [output_net $inst QN]
    set feed_root $root
    set feed_clock [[$inst findITerm CLK] getNet]
  }

  # The RTL ties scan_out low. The tie is cut off and the port takes the
  # last flop of the chain.
  set port [$block findBTerm "$scan_out_port\[$port_index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $feed
  if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      set inputs {}
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach input $inputs {
        if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
          set tie [[lindex [$input getITerms] 0] getInst]
          if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
          }
        }
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  puts "SCAN chain $port_index: [llength $members] flops"
}
puts "SCAN $total flops in $scan_chains chains, $lockups lockup latches"
