# The 1.15 GHz grade of the slice, 870 ps: the released settings, with the
# changes below.
source [file join [file dirname [info script]] svb_slice.tcl]


# POWER GRID
# Rails whose end hangs bare past the grid's longest stub run on to the
# next strap of their net (flow/rail_ends.tcl), if they stay this far from
# every macro.
set rail_end_clearance 0.5      ;# um

# FLOORPLAN
# The 943 ps grade's core, 145.692 by 89.640 um, so that the top keeps that
# grade's outline and pins. The grade's cells need 0.2% more area.
set core_size {145.692 89.640}
