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
    foreach {kind corner} {max slow max fast min slow min fast} {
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

