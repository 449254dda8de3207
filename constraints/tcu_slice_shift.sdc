# ============================================================================
# tcu_slice_shift.sdc  Slice constraints in shift mode
# ============================================================================

set sdc_mode shift
source [file join [file dirname [file normalize [info script]]] tcu_slice.sdc]
