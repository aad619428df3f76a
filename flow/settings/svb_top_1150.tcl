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
# Sign-off found three near misses that the route stage's repairs left.
# The reset's path from rst_core_n through the synchronizer to in_tready
# (max delay, 11 ps short) runs on small repair buffers, which take
# stronger cells. A small buffer drove 156 um of spine wire to another, whose
# input slewed 0.385 ns against 0.32, so the net gets a strong buffer
# halfway. An input hold path from in_tuser[33] missed by 0.7 ps and takes
# a hold cell in place of its last buffer.
set route_resize {
  rebuffer11034 BUFx6f_ASAP7_75t_SL
  rebuffer2716 BUFx6f_ASAP7_75t_SL
  rebuffer5080 BUFx6f_ASAP7_75t_SL
  rebuffer5081 BUFx6f_ASAP7_75t_SL
  rebuffer5082 BUFx6f_ASAP7_75t_SL
  output11851 BUFx6f_ASAP7_75t_SL
  rebuffer15573 HB1xp67_ASAP7_75t_L
}
set route_split {net9842}
