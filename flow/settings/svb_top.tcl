# FLOORPLAN
set core_aspect 1.4             ;# width over height, long edge south
set core_margin 1.62            ;# die edge to core, six rows, room for the host pins to turn
set spine_width 58.0
set slice_channel 10.0          ;# between the two slices of a side
set band_least 50.0             ;# south band, at least
set macro_halo 2.0
set row_halo 5.0                ;# rows stop at the widest halo
set slice_halo 5.0              ;# room for the hub cells and wires to reach the slice pins
set rob_channel 8.0             ;# pin channel between reorder buffer macros
set rob_top_gap 9.0             ;# reorder buffer to the slices above it, the channel its east end turns through
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set host_pin_layer M5
set north_pin_reach 60.0        ;# north pins within this of the spine centre
# The north pins stand where release 1.5 has them, so that every grade and
# revision of the top drops into the same slot.
set north_pin_places pins/svb_top_north_1_5.txt
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# SCAN
# Slice chains use scan_in[63:0], the top's own chains the next eight.
set scan_chains 8
set scan_in_port scan_in
set scan_out_port scan_out
set scan_first_chain 64

# SPARE CELLS
set spare_pitch 30.0            ;# um
set spare_reach 31.0            ;# um, half the 62 um of wire an ECO can afford
set spare_clusters 35
set spare_keepout 1.08            ;# um each side, and a row above and below

# POWER GRID
set rail_width 0.018
set strap_m5_width 0.216
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4
set strap_m7_width 0.544
set strap_m7_spacing 0.128
set strap_m7_pitch 10.8
set mesh_width 2.0               ;# the widest that M8 and M9 allow
set mesh_pitch 6.25             ;# per rail, VDD and VSS alternate at half of it
set bump_pitch 50.0
# Rails whose end hangs bare past the grid's longest stub run on to the
# next strap of their net (flow/rail_ends.tcl), if they stay this far from
# every macro, and one more M5 pair stands at the core's east edge.
set rail_end_clearance 0.5      ;# um
set strap_m5_east_pair 1

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.45
set place_options {-routability_driven}  ;# the south band is where the buses meet
set setup_margin 5.0              ;# ps kept in hand, since extraction at sign-off reads a few ps worse
set port_buffer BUFx4f_ASAP7_75t_L
set scan_enable_leaf_loads 24
set scan_enable_leaf_span 25.0    ;# um, each way
set scan_enable_leaf_buffer BUFx4f_ASAP7_75t_L
set scan_enable_trunk_buffer BUFx12f_ASAP7_75t_L
set scan_enable_trunk_loads 4   ;# from the second level: six buffers spread over 200 um had 0.36 ns of slew

# CLOCK TREE
set tree_blocks {svb_slice}          ;# stay on the tree as sinks, with the insertion delay of their views
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers BUFx12f_ASAP7_75t_L
set clock_leaf_buffer BUFx6f_ASAP7_75t_L   ;# drives a cluster of up to 30 clock pins
set clock_cluster_size 30
set clock_max_skew 50            ;# ps
set slice_clock_lag 2            ;# leaf buffers ahead of each slice's clock pin
set hold_margin 5                ;# ps
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set memory_clock_lead 25          ;# ps at the fast corner, ahead of the memory's launching registers
set memory_clock_lead_limit 80   ;# ps at the slow corner, most that a climb may reach

# ROUTING
# Hold is repaired on extracted wires alone. On global-route estimates the
# top's registers are clocked about 30 ps later against the slice pins than
# once extracted, and that repair added 600 to 900 cells where 68 were
# needed after detailed routing. Sign-off reads the paths from the slices up
# to 6 ps worse than the flow's extraction, so the last repair keeps 10 ps.
set global_route_hold_margin {}
set route_hold_margin 10         ;# ps
set route_top_layer M7
set route_top_supply_layer M9
# A logic gate whose net runs from the north pins down the spine to the
# host pins got its slew buffer among the far loads, and still drove the
# long wire to it (0.432 ns at sign-off's slow corner at 870 ps, and
# 0.336 ns at 943 ps once the north pins stood as in release 1.5, against
# 0.32). Such nets get a chain of strong buffers at most this far apart.
set slew_chain_length 60.0        ;# um
set route_adjustment 0.20
set route_adjusted_layers {M2 M3}

# IR ESTIMATE
set ir_supply 0.70
set ir_total_power 0.140        ;# W, the block's estimate
set ir_memory_power 0.085       ;# W, stated for all memories together
set ir_slice_memories 6
set bump_pad 16.0               ;# source square over each bump

# FILL
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
