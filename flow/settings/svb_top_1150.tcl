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
# The route stage may give named cells of this layout another master
# (route_resize) and put a strong buffer halfway along named nets
# (route_split), where sign-off's slew limit needs it. The names belong to
# one layout; the present layout needs none.
set route_resize {}
set route_split {}
