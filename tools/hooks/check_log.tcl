set stage [lindex $argv 0]
set faults 0
set violations 0

# A few overflowing tracks in the global route are left to the detailed
# router, whose last count must be zero. More than these means the
# placement must change.
set overflow_allowed 10

# LOG
set log [open $stage.log]
while {[gets $log line] >= 0} {
  if {[regexp {\[WARNING (STA-03(49|51|61|63|66)|STA-047[0-9])\]} $line]} {
    puts "unmatched constraint: $line"
    incr faults
  } elseif {[regexp {\[WARNING PSM-[0-9]+\].*nconnected} $line]} {
    puts "unconnected supply: $line"
    incr faults
  } elseif {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $line -> overflow] && $overflow > $overflow_allowed} {
    puts "global route overflow: $line"
    incr faults
  } elseif {[regexp {\[INFO DRT-0199\]\s+Number of violations = (\d+)} $line -> count]} {
    set violations $count
  } elseif {[regexp {^(ANTENNA|DRC) (\d+) violations} $line -> kind count] && $count > 0} {
    puts "[string tolower $kind]: $line"
    incr faults
  } elseif {[regexp {\[ERROR } $line]} {
    puts "error: $line"
    incr faults
  }
}
close $log
# The router's last count is the one that stands.
if {$violations > 0} {
  puts "detailed route: $violations violations left"
  incr faults
}

# CONSTRAINT REPORTS
foreach report [lrange $argv 1 end] {
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach {match count kind} [regexp -all -inline {There (?:are|is) (\d+) ([a-z ]+?)\.} $text] {
    puts "constraint gap: $count $kind"
    incr faults
  }
}

if {$faults > 0} {
  puts "[file tail $stage]: $faults faults"
  exit 1
}
puts "[file tail $stage]: log clean"
