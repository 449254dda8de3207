# ============================================================================
# tcu_slice_capture.sdc  Slice constraints in capture mode
# ============================================================================

set sdc_mode capture
source [file join [file dirname [file normalize [info script]]] tcu_slice.sdc]
