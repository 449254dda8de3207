# ============================================================================
# top_outline.tcl  Unit die from the slice outline, spine and channels
# ============================================================================

# Slice outline from its abstract
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice [[ord::get_db] findMaster tcu_slice]
if {$slice eq "NULL"} {
    utl::error FLW 911 "The tcu_slice abstract is not loaded."
}
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]

# Die outline
# Two rows of slices around the spine set the height. The die is twice as
# wide as high, and the west channel takes the width left over by four slices
# and three channels.
set spine $::env(SPINE_HEIGHT)
set channel $::env(SLICE_CHANNEL)
set margin $::env(DIE_MARGIN)
set die_height [expr {2 * $slice_height + $spine + 2 * $margin}]
set die_width [expr {2 * $die_height}]
set west [expr {$die_width - 2 * $margin - 4 * $slice_width - 3 * $channel}]
if {$west < 5.0} {
    utl::error FLW 912 [format "West channel of %.2f um is too narrow for the west pins." $west]
}
set ::env(WEST_CHANNEL) $west
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

utl::report [format "Unit die %.2f x %.2f um, slices %.2f x %.2f um, spine %.2f um, west channel %.2f um" \
    $die_width $die_height $slice_width $slice_height $spine $west]
