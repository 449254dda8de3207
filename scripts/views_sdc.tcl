# ============================================================================
# views_sdc.tcl  Constraints of one mode written out resolved
# ============================================================================
# The project's constraints place port budgets at the mean clock arrival of
# the routed tree, which they measure through the sign-off command's own
# procedures. Written out of a timed session, they hold the chosen reference
# pins and plain numbers, and read without those procedures.

set platform $::env(FLOW_HOME)/platforms/asap7

# Libraries at SS
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_${date}${suffix}
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
if {[info exists ::env(VIEWS_SLICE_LIB)]} {
    read_liberty $::env(VIEWS_SLICE_LIB)
}

# Routed level with its parasitics
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Mode constraints on the routed tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp $::env(VIEWS_SDC)
