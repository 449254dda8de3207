# ============================================================================
# top_pdn.tcl  Unit power grid from M9 bumps to the slice M6 pins
# ============================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and mesh
# Rails on M1 and M2 feed the spine cells through M5 and M6 straps. M7 runs
# over the whole die and crosses the slices' M6 supply pins. M8 and M9 carry
# the supply from the bumps, which stand on a 50 um checkerboard from
# (25, 25) um with 20 um pads. Every 25 um a VDD and VSS pair is centred
# 3.2 um either side of a bump column (M9) or row (M8), so that each pad covers
# one strap of its own net, and the pairs between bump lines share the load.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# pdngen counts a strap's offset from the core edge to the strap's centre.
set bump_offset [expr {25.0 - 3.2 - $::env(DIE_MARGIN)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.8 -pitch 25.0 -offset $bump_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.8 -pitch 25.0 -offset $bump_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants wider cut pitches than pdngen's default arrays between
# M6 and M7 (V6 spacing) and between M8 and M9 (M9 wire rules).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slice landing
# Each slice brings its supply on M6 pins under the M7 straps.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tcu_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
