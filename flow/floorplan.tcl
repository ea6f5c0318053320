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

# The global router's cells along the keep-out's west edge are partly blocked and can have no
# horizontal track left, so no standard cell is placed within one of them (7.2 um) of that edge.
set edge_width 7.2
odb::dbBlockage_create $block [ord::microns_to_dbu [expr {$keepout_x0 - $edge_width}]] \
    [ord::microns_to_dbu [expr {$keepout_y0 - $row_height}]] [lindex $keepout_dbu 0] [lindex $keepout_dbu 3]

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

# The design's own script places every macro, fixed, and sets the pin spans: west_y0 and
# west_y1 on the west edge, south_gap_x0 and south_gap_x1 for the AXI gap in the south row.
source flow/designs/${design}_floorplan.tcl

# ROWS
# Rows are removed under the keep-out and under each macro with its halo, so that neither
# cells nor rails land there. The row just below the keep-out goes too: its upper rail lies
# on the keep-out's edge, and the blockage would cut that rail from under its cells.
set cuts [list [list $keepout_x0 [expr {$keepout_y0 - $row_height}] $keepout_x1 $keepout_y1]]
foreach {pattern master row orient halo} $macro_slots {
    lappend cuts [halo_box [dict get $macros $pattern] $halo]
}
cut_rows_at $cuts

# PINS
lassign $east_pin_span east_y0 east_y1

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
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:$west_y0-$west_y1
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:$east_y0-$east_y1
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:$south_gap_x0-$south_gap_x1
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layers_vertical \
    -min_distance 2 -min_distance_in_tracks \
    -exclude top:$keepout_x0-$die_width -exclude right:$keepout_y0-$die_height

# REPORT
report_free_area $cuts
write_db $::env(FLOW_OUT)
