# Places a slot's macro in its slot's orientation, lower-left corner at (x, y) on the site and
# row grid, and returns its box.
proc place_slot {pattern x y} {
    set inst [dict get $::macros $pattern]
    set orient [lindex $::macro_slots [expr {[lsearch -exact $::macro_slots $pattern] + 3}]]
    lassign [core_box] core_x0 core_y0
    set x [snap_down $x $::site_width $core_x0]
    set y [snap_down $y $::row_height $core_y0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-32s %s at (%.2f %.2f)" [$inst getName] $orient $x $y]
    return [halo_box $inst {0 0 0 0}]
}

lassign [macro_size [dict get $macros u_dmem0*]] dmem_width dmem_height
lassign [macro_size [dict get $macros u_reorder*u_rmem0*]] rmem_width rmem_height

# Columns of 2-port memories turned a quarter, their pins facing band 1 between them: D2 and
# D0 west from the north edge down, D3, D1 and S east. Turned, a memory is as wide as it was
# tall.
set east_x [expr {$core_x1 - $dmem_height}]
set y [expr {$core_y1 - $dmem_width}]
foreach west {u_dmem2* u_dmem0*} east {u_dmem3* u_dmem1*} {
    set box [place_slot $west $core_x0 $y]
    place_slot $east $east_x $y
    set y [expr {[lindex $box 1] - $column_gap - $dmem_width}]
}
set s [place_slot u_smem* $east_x $y]

# The reorder memories turned a quarter in the pocket under D0, north of the keep-out, facing
# each other across the reorder channel, which opens north to band 1. A strip along the west
# edge stays for the register block and the AXI pins.
set rmem_y [expr {$keepout_y1 + $row_height + 10.0}]
set r0 [place_slot u_reorder*u_rmem0* [expr {$core_x0 + $register_strip}] $rmem_y]
place_slot u_reorder*u_rmem1* [expr {[lindex $r0 2] + $reorder_channel}] $rmem_y

# PIN SPANS
# North: band 1 between the columns' halos.
set north_x0 [expr {$core_x0 + $dmem_height + 30.0 + 5.0}]
set north_x1 [expr {$east_x - 30.0 - 5.0}]
set pin_spans [list north [list $north_x0 $north_x1] east $east_pin_span west $west_pin_span]
