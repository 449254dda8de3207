# ============================================================================
# tcu_slice_func.sdc  Slice constraints in func mode
# ============================================================================

set sdc_mode func
source [file join [file dirname [file normalize [info script]]] tcu_slice.sdc]
