# ============================================================================
# idle_power.tcl  Standard-cell power of the flat unit from activity
# ============================================================================
# Run by sta at the typical or the slow corner, one activity file per session.
# The idle-to-load ratio is taken from two sessions of one corner by
# idle_power_report.py.

set corner typical
if {[info exists ::env(POWER_CORNER)] && $::env(POWER_CORNER) ne ""} {
    set corner $::env(POWER_CORNER)
}
if {$corner ni {typical slow}} {
    puts "FAIL unknown power corner $corner, expected typical or slow"
    exit 1
}

set ::env(FLAT_LEVEL) unit
set ::env(FLAT_MODE) func
set ::env(FLAT_CORNER) $corner
set flat_load_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

set run $::env(POWER_RUN)
set activity [need_file $::env(POWER_ACTIVITY)]
puts "CORNER run=$run corner=$corner liberty=$process"

# Activity of the netlist simulation
# The bench's dut is the unit, so its scope maps onto the netlist's names.
read_vcd -scope tcu_tb/dut $activity
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts $annotation
    fail "activity annotation report not parsed"
    exit 1
}
set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "ACTIVITY run=%s annotated=%d unannotated=%d share_pct=%.1f" $run $annotated $unannotated $share]

# Pins left to the default activity would make both runs alike, so nearly all
# must come from the simulation.
if {$share < 95.0} {
    fail [format "only %.1f%% of the pins have simulated activity" $share]
}

# Power by group
# design_power gives internal, switching, leakage and total for the total,
# sequential, combinational, clock, macro and pad groups in that order.
set values [sta::design_power [sta::cmd_scene]]
if {[llength $values] != 24} {
    fail "power report not parsed: [llength $values] values"
    exit 1
}
set names {total sequential combinational clock macro pad}
foreach group $names index {0 4 8 12 16 20} {
    lassign [lrange $values $index [expr {$index + 3}]] internal switching leakage sum
    set power($group) [list $internal $switching $leakage $sum]
}
proc mw {watts} {
    return [format %.4f [expr {$watts * 1e3}]]
}
set cells_total [expr {[lindex $power(total) 3] - [lindex $power(macro) 3] - [lindex $power(pad) 3]}]
set cells_leakage [expr {[lindex $power(total) 2] - [lindex $power(macro) 2] - [lindex $power(pad) 2]}]
puts "POWER run=$run cells_mw=[mw $cells_total] cells_leakage_mw=[mw $cells_leakage]\
      sequential_mw=[mw [lindex $power(sequential) 3]] combinational_mw=[mw [lindex $power(combinational) 3]]\
      clock_mw=[mw [lindex $power(clock) 3]] macro_mw=[mw [lindex $power(macro) 3]] total_mw=[mw [lindex $power(total) 3]]"
report_power

# Slice copies and the top
# The copies' figures hold their SRAMs, which are taken off for the top's
# standard cells.
set slices 0.0
foreach copy $copies {
    set slices [expr {$slices + [lindex [sta::instance_power [get_cells $copy] [sta::cmd_scene]] 3]}]
}
set top_cells [expr {$cells_total - ($slices - [lindex $power(macro) 3])}]
puts "SPLIT run=$run slices_with_sram_mw=[mw $slices] top_cells_mw=[mw $top_cells]"
report_power -instances [get_cells $copies]

# ----------------------------------------------------------------------------
# Standard cells by part
# ----------------------------------------------------------------------------
# Each part's internal, switching, leakage and total, with every SRAM taken
# off the copy that holds it.
proc minus {left right} {
    return [lmap a $left b $right {expr {$a - $b}}]
}

proc plus {left right} {
    return [lmap a $left b $right {expr {$a + $b}}]
}

proc scaled {values factor} {
    return [lmap value $values {expr {$value * $factor}}]
}

set zero {0.0 0.0 0.0 0.0}
foreach copy $copies {
    set copy_cells($copy) [sta::instance_power [get_cells $copy] [sta::cmd_scene]]
}
set sram_count 0
foreach sram [get_cells -hierarchical -filter "is_memory == 1" *] {
    set copy [place_of [get_full_name $sram]]
    if {$copy eq "top"} {
        fail "SRAM [get_full_name $sram] outside the slice copies"
        continue
    }
    set copy_cells($copy) [minus $copy_cells($copy) [sta::instance_power $sram [sta::cmd_scene]]]
    incr sram_count
}
if {$sram_count != 16} {
    fail "$sram_count SRAMs found in the slice copies, expected 16"
}

set unit_cells [minus [minus $power(total) $power(macro)] $power(pad)]
set slice_cells $zero
foreach copy $copies {
    set slice_cells [plus $slice_cells $copy_cells($copy)]
}
set first [lindex [lsort -dictionary $copies] 0]
set parts [list unit $unit_cells top [minus $unit_cells $slice_cells] slices $slice_cells \
               slice $copy_cells($first) eight_slices [scaled $copy_cells($first) 8]]
foreach {part figures} $parts {
    lassign $figures internal switching leakage sum
    puts "CELLS run=$run part=$part internal_mw=[mw $internal] switching_mw=[mw $switching]\
          leakage_mw=[mw $leakage] total_mw=[mw $sum]"
}
puts "SLICE run=$run copy=$first"

puts [expr {$failures ? "POWER FAIL $run" : "POWER DONE $run"}]
exit [expr {$failures ? 1 : 0}]
