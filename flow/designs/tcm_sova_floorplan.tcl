# South row from the west: u_dmem0, u_dmem1, then the AXI gap and u_smem.
# North row from the west: u_dmem2, u_dmem3.
# East column under the keep-out: u_rmem1 on top, the reorder channel, u_rmem0.
set south_x $core_x0
set north_x $core_x0
set east_top $keepout_y0
foreach {pattern master row orient halo} $macro_slots {
    set inst [dict get $macros $pattern]
    lassign [macro_size $inst] width height
    lassign $halo halo_left halo_bottom halo_right halo_top
    switch $row {
        south {
            set x $south_x
            set y $core_y0
            set south_x [expr {$x + $width + ([string match [lindex $axi_gap_slots 0] $pattern] ? $axi_gap : $macro_gap)}]
        }
        north {
            set x $north_x
            set y [snap_down [expr {$core_y1 - $height}] $row_height $core_y0]
            set north_x [expr {$x + $width + $macro_gap}]
        }
        east {
            set x [snap_down [expr {$core_x1 - $width}] $site_width $core_x0]
            if {$east_top == $keepout_y0} {
                set east_top [expr {$keepout_y0 - $halo_top}]
            }
            set y [snap_down [expr {$east_top - $height}] $row_height $core_y0]
            set east_top [expr {$y - $reorder_channel}]
        }
    }
    set x [snap_up $x $site_width $core_x0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-32s %s at (%.2f %.2f)" [$inst getName] $orient $x $y]
}

# PIN SPANS
lassign $axi_gap_slots gap_west gap_east
set south_gap_x0 [expr {[lindex [halo_box [dict get $macros $gap_west] {0 0 0 0}] 2] + 5.0}]
set south_gap_x1 [expr {[lindex [halo_box [dict get $macros $gap_east] {0 0 0 0}] 0] - 5.0}]
set west_y0 [expr {[lindex [halo_box [dict get $macros u_dmem0*] {0 0 0 30}] 3] + 5.0}]
set west_y1 [expr {[lindex [halo_box [dict get $macros u_dmem2*] {0 30 0 0}] 1] - 5.0}]
set pin_spans [list west [list $west_y0 $west_y1] east $east_pin_span south [list $south_gap_x0 $south_gap_x1]]
