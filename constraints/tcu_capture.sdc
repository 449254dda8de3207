# ============================================================================
# tcu_capture.sdc  Unit constraints in capture mode
# ============================================================================

set sdc_mode capture
source [file join [file dirname [file normalize [info script]]] tcu.sdc]
