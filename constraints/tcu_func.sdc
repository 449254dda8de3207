# ============================================================================
# tcu_func.sdc  Unit constraints in func mode
# ============================================================================

set sdc_mode func
source [file join [file dirname [file normalize [info script]]] tcu.sdc]
