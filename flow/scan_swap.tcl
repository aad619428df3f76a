set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# The scan inputs stay open until the chains are stitched after the first
# placement.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# CLOCK GATES
# Synthesis ties the test enable of the gates it infers low. It joins
# scan_en too, or shift clocks would stop at every closed gate.
set regated 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  set tied [expr {$net eq "NULL"}]
  if {!$tied} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {!$tied} {
    continue
  }
  $enable disconnect
  $enable connect $scan_enable
  incr regated
}
puts "SCAN $regated inferred clock gates take scan_en"

# FLOPS LEFT
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}
puts "SCAN swapped $swapped flops, [llength $plain] flops left without scan"
foreach entry $plain {
  puts "SCAN no scan twin: $entry"
}
