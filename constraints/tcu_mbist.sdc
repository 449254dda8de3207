# ============================================================================
# tcu_mbist.sdc  Unit constraints in mbist mode
# ============================================================================

set sdc_mode mbist
source [file join [file dirname [file normalize [info script]]] tcu.sdc]
