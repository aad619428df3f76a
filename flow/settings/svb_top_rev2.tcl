# Revision 2 of the top: the released settings, with the change below.
source [file join [file dirname [info script]] svb_top.tcl]

# CLOCK TREE
# Laid out from its own synthesis, revision 2's top came out 9.3 ps short
# on the payload's index path, launched by registers clocked 40 to 65 ps
# after their capture registers behind clock gates, which the route
# stage's repair could not make up. The slice's skew limit balances the
# gated branches against the free ones: +28.2 ps setup and +10.1 ps hold
# at the flow's last stage, with 1,943 hold cells against 2,347.
set clock_max_skew 30            ;# ps

# PLACEMENT
# Revision 2's repairs keep 15 ps of setup slack in hand, where the
# released settings keep 5, so that its top reaches sign-off's +10 ps at
# every corner; its closest path is the cutter's deal into the chunk
# register's clock gate.
set setup_margin 15.0             ;# ps
