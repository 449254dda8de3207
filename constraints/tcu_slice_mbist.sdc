# ============================================================================
# tcu_slice_mbist.sdc  Slice constraints in mbist mode
# ============================================================================

set sdc_mode mbist
source [file join [file dirname [file normalize [info script]]] tcu_slice.sdc]
