read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# CONGESTION
# The heat map needs a global route in this session. The overflow that the flow's own
# router reported is laid over it as markers.
if {[info exists ::env(LAYOUT_HEATMAP)]} {
    source $::env(FLOW_DIR)/route_layers.tcl
    global_route -allow_congestion -congestion_iterations 10
    odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Overflow $::env(LAYOUT_MARKERS)
}

# The display settings need the viewer, which runs this proc offscreen and exits.
proc draw_layout {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    if {[info exists ::env(LAYOUT_HEATMAP)]} {
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
        gui::set_heatmap Routing rebuild
        gui::select_marker_category [[[ord::get_db] getChip] findMarkerCategory Overflow]
    } else {
        gui::set_display_controls "Layers/TopMetal1" visible true
        gui::set_display_controls "Layers/TopMetal2" visible true
        gui::set_display_controls "Shape Types/*" visible true
        gui::set_display_controls "Nets/*" visible true
        gui::set_display_controls "Misc/Instances/Names" visible true
    }
    save_image -width 2400 $::env(LAYOUT_IMAGE)
}
gui::show draw_layout false
