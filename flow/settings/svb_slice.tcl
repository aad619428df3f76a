# FLOORPLAN
set core_utilization 0.535      ;# standard cells and taps over free core area
# The core keeps release 1.5's 145.692 by 89.640 um, so that the top keeps
# its outline and pins. The lanes' byte choice added about 8 um2 of cells,
# which the utilization above would have turned into 0.108 um of width.
set core_size {145.692 89.640}
set core_aspect 0.615           ;# height over width, 80 over 130
set core_margin 0.54            ;# die edge to core, two rows
set macro_halo 2.0
set row_halo 2.0
set macro_channel 8.0           ;# between memory columns, for their pins
set pin_edge right
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5}
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# SCAN
set scan_chains 16
set scan_in_port scan_in
set scan_out_port scan_out
set scan_first_chain 0

# SPARE CELLS
set spare_pitch 30.0            ;# um
set spare_reach 31.0            ;# um, half the 62 um of wire an ECO can afford
set spare_clusters 15
set spare_keepout 0.0

# POWER GRID
set grid_pin_layer M6
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 2.7             ;# twice the via stacks down to the rails, for the drop
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4

# PLACEMENT
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62
set place_options {}
set setup_margin 0.0
set port_buffer BUFx4f_ASAP7_75t_L
set scan_enable_leaf_loads 24
set scan_enable_leaf_span 25.0    ;# um, each way
set scan_enable_leaf_buffer BUFx4f_ASAP7_75t_L
set scan_enable_trunk_buffer BUFx12f_ASAP7_75t_L
set scan_enable_trunk_loads 8

# CLOCK TREE
set tree_blocks {}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers BUFx12f_ASAP7_75t_L
set clock_leaf_buffer BUFx6f_ASAP7_75t_L   ;# drives a cluster of up to 30 clock pins
set clock_cluster_size 30
set clock_max_skew 30            ;# ps
set hold_margin 5                ;# ps
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set memory_clock_lead 25          ;# ps at the fast corner, ahead of the memory's launching registers
set memory_clock_lead_limit 80   ;# ps at the slow corner, most that a climb may reach

# ROUTING
set global_route_hold_margin 5   ;# ps
set route_hold_margin 8          ;# ps, sign-off read the spare-cell slice 3 ps worse than the flow
set route_top_layer M6
set route_top_supply_layer M6
set route_adjustment 0.25
set route_adjusted_layers {M2 M3}

# FILL
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
