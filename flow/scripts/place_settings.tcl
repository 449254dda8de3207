# ============================================================================
# place_settings.tcl  Wire estimates for placement and repair
# ============================================================================

# Clock nets are estimated on M5 (19 ohm/um) rather than the platform's
# 51 ohm/um average, which overstates insertion delay on a tree built there.
set_wire_rc -clock -layer M5
