# CONSTRAINTS
# The reports are read by the log check after the stage.
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $build/check_setup.rpt

# MACROS
set illegal 0
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "CHECK macro [$inst getName] is not fixed"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "CHECK macro [$inst getName] lies outside the core"
    incr illegal
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      puts "CHECK macro [$inst getName] overlaps [$other getName]"
      incr illegal
    }
  }
}
if {$illegal > 0} {
  error "$illegal illegal macro placements"
}
