source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# The whole die, 1,600 pixels across unless FLOW_PICTURE_WIDTH asks for another width.
set width 1600.0
if {[info exists ::env(FLOW_PICTURE_WIDTH)]} {
    set width $::env(FLOW_PICTURE_WIDTH)
}
set resolution [expr {$die_width / double($width)}]

# CONGESTION
# With FLOW_CONGESTION set, the picture is the global router's congestion map over the cells,
# from a route of the DEF with the flow's capacity cuts. The heat map needs the GUI (openroad
# -gui), whose pictures need their area given.
if {[info exists ::env(FLOW_CONGESTION)] && $::env(FLOW_CONGESTION) ne ""} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $::env(FLOW_CONGESTION)
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    # Only gcells at 70% of their capacity or more are coloured; the memories, whose lower
    # layers are all blocked, show as full.
    gui::set_heatmap Routing DisplayMin 70
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    save_image -resolution $resolution -area [list 0 0 $die_width $die_height] $::env(FLOW_PICTURE)
    exit
}

# PLACEMENT DENSITY
# With FLOW_DENSITY set, the picture is the cells' density map of the DEF.
if {[info exists ::env(FLOW_DENSITY)] && $::env(FLOW_DENSITY) ne ""} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement ShowLegend 1
    gui::set_heatmap Placement rebuild
    save_image -resolution $resolution -area [list 0 0 $die_width $die_height] $::env(FLOW_PICTURE)
    exit
}

# PICTURE
save_image -resolution $resolution $::env(FLOW_PICTURE)
