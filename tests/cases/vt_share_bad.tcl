# ============================================================================
# vt_share_bad.tcl  Slice copy with its RVT cells turned SLVT
# ============================================================================
# Input for the Vt-share script, which must fail on it. GOOD_ODB and BAD_ODB
# come from the environment.

read_db $::env(GOOD_ODB)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

set database [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_R $name]} continue
    set twin [$database findMaster [string range $name 0 end-2]_SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "swapped $swapped cells to SLVT"
write_db $::env(BAD_ODB)
