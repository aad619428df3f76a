# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry power only. The M9 straps run under the bumps, VDD and
# VSS alternating at half the mesh pitch, which divides the bump pitch, and
# are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 2}]
# The core's width is no whole number of M5 pitches, so the last pair
# stands 3.2 to 3.5 um from the east edge of the core. Where the settings
# ask for it, one more pair stands at that edge.
if {[info exists strap_m5_east_pair] && $strap_m5_east_pair} {
  set core_box [[ord::get_db_block] getCoreArea]
  set core_width [expr {[$core_box dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $strap_m5_pitch -number_of_straps 1 \
    -offset [expr {$core_width - 2 * ($strap_m5_width + $strap_m5_spacing)}]
}
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset [expr {$strap_m6_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
  -pitch $strap_m7_pitch -offset [expr {$strap_m7_pitch / 2}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset [expr {$bump_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset [expr {$bump_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Via arrays between these layers get a wider cut pitch, because the
# default one breaks the via spacing rules of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
# The top's M7 straps land on the slices' M6 supply pins. The M5 and M6
# straps stop at the slices' halo, or their ends crowd the port edge, where
# the router found no room between them and the slice pins.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells svb_slice \
  -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# MEMORIES
# The register files and the table stand upright, so their M4 supply bars
# run across the M5 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
