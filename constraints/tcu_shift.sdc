# ============================================================================
# tcu_shift.sdc  Unit constraints in shift mode
# ============================================================================

set sdc_mode shift
source [file join [file dirname [file normalize [info script]]] tcu.sdc]
