# ============================================================================
# flat_all_registers.sdc  Unit func constraints against every register
# ============================================================================
# Bad input of the flat timing check: the port budgets count from the mean
# clock arrival of all registers, the slices' included, so the reference
# check must report that the reference lies off the top registers' mean.

set ::reference_registers all
set sdc_mode func
source constraints/tcu.sdc
