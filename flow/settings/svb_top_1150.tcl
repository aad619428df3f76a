# The 1.15 GHz grade of the top, 870 ps: the released settings, with the
# changes below.
source [file join [file dirname [info script]] svb_top.tcl]

# PLACEMENT
# Sign-off asks +10 ps at every corner at this grade, and reads a few ps
# worse than the flow's extraction.
set setup_margin 20.0             ;# ps
# Hold repair after routing put a hold buffer at the end of the gather
# rotator's path to data_bytes[135], which setup repair had closed, and left
# it at +5.0 ps. Hold repair keeps this much setup slack in hand.
set hold_setup_margin 15.0        ;# ps

# ROUTING
# An INVx1 behind the global route's slew buffers drove three loads spread
# over the spine and the south band, whose inputs slewed up to 0.592 ns
# against 0.32 at sign-off. It takes a stronger inverter, and its net a
# strong buffer halfway to the far loads. The mbist_en port buffer at the
# north edge drives 183 um of spine wire to a hold cell, whose input then
# slewed 0.3203 ns, so it takes the strongest buffer.
set route_resize {
  _44170_ INVx5_ASAP7_75t_L
  port_buffer_mbist_en15215 BUFx12f_ASAP7_75t_L
}
set route_split {_15026_}
