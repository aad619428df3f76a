# BAND STRAPS
# Rows in the band run past the last stacked M5 strap beside each reorder
# buffer group. The next strap falls over the group's halo, gets no stack
# and feeds nothing, so the two memory clock buffers at each row end hang
# on 3 to 5 um of bare rail. A pair of M5 straps goes over each row end.
# Each entry gives the window for the pair's west edge and the end of the
# window that is nearer the row end, which wins a tie.
#   name               west edge window   rows          nearer
set band_straps {
  {rob_west_outer      75.40  77.50       47.00 56.17   high}
  {foot_west           145.65 147.40      47.00 56.17   low}
  {foot_east           206.00 208.95      47.00 56.17   high}
  {rob_east_outer      277.10 278.90      47.00 56.17   low}
}

# SLICE STRAPS
# Sign-off's solver takes a slice's current at the middle of each of its
# M6 supply pins, between two M7 landings. A pair of M7 straps lands there.
set slice_straps {u_slice0 u_slice1 u_slice2 u_slice3}

# VIAS
# The grid's own vias, as the power grid stage made them.
set rail_stack {VIA23_1_6_36_36 VIA34_1_4_58_52 via4_5_216_32_1_1_250_58}
set m5_m6_via via5_6_216_288_1_4_58_322
set m6_m7_via via6_7_544_288_4_7_78_78
set m7_m8_via via7_8_544_2000_26_7_78_78

# REROUTE
# A band strap must displace no routed net. The one that came under 60
# displaced nets in a trial left 68 rect-only markers on M3 at its stacks,
# where the router rewired the nets round them.
set strap_net_limit 0           ;# routed nets a strap may displace, else it is left out
set clock_net_weight 10         ;# a clock net counts as this many in the choice of place

# CLOCK BUFFERS
# The memories' clock buffers at the row ends hang on branches high in the
# tree, since each memory is clocked ahead of its registers. Moving them
# reroutes those branches, and in the first trial that cost scan hops
# elsewhere 9 ps of hold, past the margin. They stay where they are.
set move_clock_buffers 0
