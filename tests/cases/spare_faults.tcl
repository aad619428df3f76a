source $::env(FLOW_DIR)/load.tcl
read_libraries
read_db $build/$::env(STAGE).odb
set block [ord::get_db_block]

# FAULT
# floating: one spare input taken off its tie net. missing: one whole
# cluster removed.
set fault $::env(SPARE_FAULT)
switch $fault {
  floating {
    set inst [$block findInst eco_spare_03_nand1]
    $inst setDoNotTouch 0
    [$block findNet eco_spare_03_low] setDoNotTouch 0
    [$inst findITerm B] disconnect
  }
  missing {
    [$block findNet eco_spare_03_low] setDoNotTouch 0
    foreach inst [$block getInsts] {
      if {[string match eco_spare_03_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
  }
  default {
    error "unknown spare fault $fault"
  }
}
write_db $build/$::env(STAGE)_$fault.odb
