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
# (25, 25) um with 20 um pads. 2 um straps of VSS and VDD alternate every
# 6.25 um, so that each pad covers two straps of its own net, 12.5 um apart.
# With one 1.6 um strap of each net under a pad the unit's static drop was
# 2.4%, most of it in M8 and M9 next to the bumps. 2 um is the deck's widest
# M9. pdngen left out straps that a second stripe command put 3.2 or 4 um from
# the first's, and wants a pitch of twice the width and spacing.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# pdngen counts a strap's offset from the core edge to the strap's centre.
# VSS and VDD straps alternate every 6.25 um, a VSS strap 3.125 um before each
# bump column (M9) and row (M8) and a VDD strap as far after it.
set bump_line [expr {25.0 - $::env(DIE_MARGIN)}]
foreach layer {M8 M9} {
    add_pdn_stripe -grid core -layer $layer -width 2.0 -spacing 4.25 -pitch 12.5 \
        -offset [expr {$bump_line - 3.125}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants wider cut pitches than pdngen's default arrays between
# M6 and M7 (V6 spacing) and between M8 and M9 (M9 wire rules). Between M8
# and M9 a 0.3 um pitch keeps 36 cuts at each of the many crossings.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.3 0.3}

# Slice landing
# Each slice brings its supply on M6 pins under the M7 straps.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tcu_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
