# Places a slot's macro in its slot's orientation, lower-left corner at (x, y) on the site and
# row grid, and returns its box.
proc place_slot {pattern x y} {
    set inst [dict get $::macros $pattern]
    set orient [lindex $::macro_slots [expr {[lsearch -exact $::macro_slots $pattern] + 3}]]
    lassign [core_box] core_x0 core_y0
    set x [snap_up $x $::site_width $core_x0]
    set y [snap_down $y $::row_height $core_y0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-36s %s at (%.2f %.2f)" [$inst getName] $orient $x $y]
    return [halo_box $inst {0 0 0 0}]
}

lassign [macro_size [dict get $macros *u_dmem0*bank0*]] bank_width bank_height
lassign [macro_size [dict get $macros *u_reorder*u_rmem0*]] rmem_width rmem_height

# South row from the west: the D0 and D1 pairs, the AXI gap, S
set x $core_x0
foreach g {0 1} {
    place_slot *u_dmem${g}*bank0* $x $core_y0
    place_slot *u_dmem${g}*bank1* $x [expr {$core_y0 + $bank_height + $bank_channel}]
    set x [expr {$x + $bank_width + ($g == 1 ? $axi_gap : $macro_gap)}]
}
place_slot *u_smem* $x $core_y0

# North row from the west, beside the keep-out: the D2 and D3 pairs
set x $core_x0
set top [expr {$core_y1 - $bank_height}]
foreach g {2 3} {
    place_slot *u_dmem${g}*bank0* $x $top
    place_slot *u_dmem${g}*bank1* $x [expr {$top - $bank_channel - $bank_height}]
    set x [expr {$x + $bank_width + $macro_gap}]
}

# East column under the keep-out: R1 on top, the reorder channel, R0
set x [snap_down [expr {$core_x1 - $rmem_width}] $site_width $core_x0]
set y [expr {$keepout_y0 - 10 - $rmem_height}]
place_slot *u_reorder*u_rmem1* $x $y
place_slot *u_reorder*u_rmem0* $x [expr {$y - $reorder_channel - $rmem_height}]

# PIN SPANS
lassign $axi_gap_slots gap_west gap_east
set south_gap_x0 [expr {[lindex [halo_box [dict get $macros $gap_west] {0 0 0 0}] 2] + 5.0}]
set south_gap_x1 [expr {[lindex [halo_box [dict get $macros $gap_east] {0 0 0 0}] 0] - 5.0}]
set west_y0 [expr {[lindex [halo_box [dict get $macros *u_dmem0*bank1*] {0 0 0 10}] 3] + 5.0}]
set west_y1 [expr {[lindex [halo_box [dict get $macros *u_dmem2*bank1*] {0 10 0 0}] 1] - 5.0}]
set pin_spans [list west [list $west_y0 $west_y1] east $east_pin_span south [list $south_gap_x0 $south_gap_x1]]
