# ============================================================================
# place_review.tcl  Congestion estimate and pictures of a placed level
# ============================================================================
# Run as 'openroad -gui' with QT_QPA_PLATFORM=offscreen. Reads REVIEW_ODB and
# writes congestion.rpt, placement.png and congestion.png to REVIEW_DIR.

set platform $::env(FLOW_HOME)/platforms/asap7
set output $::env(REVIEW_DIR)
file mkdir $output
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_db $::env(REVIEW_ODB)
source $platform/setRC.tcl

# Global route for the overflow
# The platform's tracks and layer adjustment, with the level's top layer.
source $platform/openRoad/make_tracks.tcl
set_global_routing_layer_adjustment M2-$::env(REVIEW_TOP_LAYER) 0.25
set_routing_layers -signal M2-$::env(REVIEW_TOP_LAYER) -clock M4-$::env(REVIEW_TOP_LAYER)
global_route -allow_congestion -congestion_report_file $output/congestion.rpt -verbose

# Pictures
# Units are coloured by their instance below the level's top.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/*" visible false
set units [list]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^([^/]+)/} [$inst getName] -> unit]} {
        dict set units $unit 1
    }
}
set group 0
foreach unit [dict keys $units] {
    select -type Inst -name "$unit/*" -highlight [expr {$group % 8}]
    incr group
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width 1200 $output/placement.png

gui::clear_highlights -1
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 1200 $output/congestion.png
