source flow/settings.tcl
source flow/lib.tcl

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $design
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# DIE AND ROWS
lassign [core_box] core_x0 core_y0 core_x1 core_y1
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
# Metal1 to Metal5 on the cells' grid (0.48 across, 0.42 up).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# KEEP-OUT
lassign [keepout_box] keepout_x0 keepout_y0 keepout_x1 keepout_y1
puts [format "keep-out: (%.2f %.2f) to (%.2f %.2f)" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
set keepout_dbu [lmap value [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1] {ord::microns_to_dbu $value}]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getRoutingLevel] >= 0} {
        odb::dbObstruction_create $block $layer {*}$keepout_dbu
    }
}

# The global router's cells along the keep-out's inner vertical edge are partly blocked and can
# have no horizontal track left, so no standard cell is placed within one of them (7.2 um) of
# that edge, beside the keep-out and the row cut with it.
set edge_width 7.2
lassign [keepout_row_box] row_box_x0 row_box_y0 row_box_x1 row_box_y1
if {[string index [keepout_corner] 1] eq "e"} {
    set edge_box [list [expr {$keepout_x0 - $edge_width}] $row_box_y0 $keepout_x0 $row_box_y1]
} else {
    set edge_box [list $keepout_x1 $row_box_y0 [expr {$keepout_x1 + $edge_width}] $row_box_y1]
}
odb::dbBlockage_create $block {*}[lmap value $edge_box {ord::microns_to_dbu $value}]

# MACROS
# Every block instance must match exactly one slot, and every slot exactly one instance.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set matches {}
    foreach {pattern master row orient halo} $macro_slots {
        if {[string match $pattern [$inst getName]]} {
            lappend matches $pattern
        }
    }
    if {[llength $matches] != 1} {
        error "floorplan: macro [$inst getName] matches [llength $matches] slots"
    }
    dict set macros [lindex $matches 0] $inst
}
foreach {pattern master row orient halo} $macro_slots {
    if {![dict exists $macros $pattern]} {
        error "floorplan: no macro for slot $pattern"
    }
    set inst [dict get $macros $pattern]
    if {[[$inst getMaster] getName] ne $master} {
        error "floorplan: [$inst getName] is a [[$inst getMaster] getName], not a $master"
    }
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# The design's own script places every macro, fixed, and sets pin_spans: for each edge of
# pin_edges, the span {from to} along it that its pins take.
source $floorplan_script

# ROWS
# Rows are removed under the keep-out and under each macro with its halo, so that neither
# cells nor rails land there. The row beside the keep-out's inner horizontal edge goes too.
set cuts [list [keepout_row_box]]
foreach {pattern master row orient halo} $macro_slots {
    lappend cuts [halo_box [dict get $macros $pattern] $halo]
}
cut_rows_at $cuts

# PINS
# Each edge's pins in their span, in the order of pin_edges. The keep-out's stretch of the
# two die edges that it touches takes no pin.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [get_ports $pattern]
        if {![llength $found]} {
            error "floorplan: no port matches $pattern"
        }
        foreach port $found {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
set io_sides {west left east right south bottom north top}
foreach {edge patterns} $pin_edges {
    if {![dict exists $pin_spans $edge]} {
        error "floorplan: no pin span for the $edge edge"
    }
    lassign [dict get $pin_spans $edge] span_from span_to
    set_io_pin_constraint -pin_names [port_names $patterns] -region [dict get $io_sides $edge]:$span_from-$span_to
}
if {[string index [keepout_corner] 0] eq "n"} {
    set keepout_excludes [list -exclude top:$keepout_x0-$keepout_x1]
} else {
    set keepout_excludes [list -exclude bottom:$keepout_x0-$keepout_x1]
}
if {[string index [keepout_corner] 1] eq "e"} {
    lappend keepout_excludes -exclude right:$keepout_y0-$keepout_y1
} else {
    lappend keepout_excludes -exclude left:$keepout_y0-$keepout_y1
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layers_vertical \
    -min_distance 2 -min_distance_in_tracks {*}$keepout_excludes

# REPORT
report_free_area $cuts
write_db $::env(FLOW_OUT)
